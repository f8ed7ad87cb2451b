module sga_stats #(
  parameter int NUM_BANKS = 4
) (
  input  logic                       clk_stat,
  input  logic                       rst_stat_n,
  input  logic                       scan_en,
  input  logic [NUM_BANKS-1:0]       fifo_valid,
  input  logic [NUM_BANKS-1:0][35:0] fifo_data,
  output logic [NUM_BANKS-1:0]       fifo_pop,
  input  logic                       host_req,
  input  logic [13:0]                host_addr,
  input  logic [1:0]                 host_command,
  input  logic [31:0]                host_wdata,
  output logic                       host_ack,
  output logic [31:0]                host_rdata,
  output logic                       stat_available,
  input  logic [31:0]                error_drops,
  input  logic [NUM_BANKS-1:0][31:0] late_count,
  output logic [4:0]                 age_limit
);

  localparam int BANKS_PER_PIPE = NUM_BANKS / 2;
  localparam logic [1:0] COMMAND_READ = 2'd0;
  localparam logic [1:0] COMMAND_CLEAR = 2'd1;
  localparam logic [1:0] COMMAND_WRITE = 2'd2;
  localparam logic [3:0] REVISION = 4'd2;

  function automatic logic [8:0] counter_address(input logic [9:0] flow);
    if (NUM_BANKS == 4) begin
      return {flow[0], flow[9:2]};
    end
    return flow[9:1];
  endfunction

  logic             request;
  logic             host_start;
  logic             host_busy;
  logic             counter_page;
  logic             histogram_page;
  logic             control_page;
  logic             counter_access;
  logic             counter_clear;
  logic             counter_start;
  logic             register_start;
  logic [9:0]       host_flow;
  logic             host_pipe;
  logic             histogram_clear;
  logic [31:0]      control_data;
  logic [31:0]      burst_data;
  logic [31:0]      run_data;
  logic [8:0]       sweep_address;

  logic [1:0]       host_take;
  logic [1:0]       event_take;
  logic [1:0]       bank_choice;
  logic [1:0][35:0] event_data;
  logic [1:0]       select_valid;
  logic [1:0][8:0]  select_address;
  logic [1:0]       slot_event;
  logic [1:0]       slot_host;
  logic [1:0]       slot_clear;
  logic [1:0]       slot_forward;
  logic [1:0][8:0]  slot_address;
  logic [1:0][15:0] slot_burst;
  logic [1:0][9:0]  slot_run;
  logic [1:0][31:0] read_data;
  logic [1:0][31:0] base;
  logic [1:0][31:0] result;
  logic [1:0][31:0] last_result;
  logic [1:0]       saturating;
  logic             status_read;
  logic             saturated;

  // host request
  sga_sync u_request_sync (
    .clk(clk_stat),
    .d(host_req),
    .q(request)
  );

  assign host_busy = |slot_host;
  assign host_start = request && !host_ack && !host_busy && stat_available;

  // address decode
  assign counter_page = host_addr[13] == 1'b0 && host_addr[1:0] == 2'b00;
  assign histogram_page = host_addr[13:12] == 2'b10 && host_addr[11:9] == 3'd0 && host_addr[1:0] == 2'b00;
  assign control_page = host_addr[13:12] == 2'b11 && host_addr[11:5] == 7'd0 && host_addr[1:0] == 2'b00;

  assign counter_access = counter_page && (host_command == COMMAND_READ || host_command == COMMAND_CLEAR);
  assign counter_clear = host_addr[12] && host_command == COMMAND_CLEAR;
  assign counter_start = host_start && counter_access;
  assign register_start = host_start && !counter_access;
  assign histogram_clear = host_addr[8] && host_command == COMMAND_CLEAR;

  assign host_flow = host_addr[11:2];
  assign host_pipe = NUM_BANKS == 4 ? host_flow[1] : host_flow[0];

  // register reads
  always_comb begin
    control_data = 32'd0;
    if (control_page) begin
      case (host_addr[4:2])
        3'd0: control_data = {27'd0, age_limit};
        3'd1: control_data = {16'd0, REVISION, 4'd0, 4'(NUM_BANKS), 2'd0, saturated, 1'b1};
        3'd2: control_data = error_drops;
        default: begin
          for (int bank = 0; bank < NUM_BANKS; bank++) begin
            if (host_addr[4] && host_addr[3:2] == 2'(bank)) begin
              control_data = late_count[bank];
            end
          end
        end
      endcase
    end
  end

  sga_histogram u_burst_histogram (
    .clk_stat(clk_stat),
    .rst_stat_n(rst_stat_n),
    .scan_en(scan_en),
    .inc_valid(slot_event),
    .inc_value(slot_burst),
    .host_read(register_start && histogram_page && !host_addr[7]),
    .host_clear(register_start && histogram_page && !host_addr[7] && histogram_clear),
    .host_bin(host_addr[6:2]),
    .host_data(burst_data)
  );

  sga_histogram u_run_histogram (
    .clk_stat(clk_stat),
    .rst_stat_n(rst_stat_n),
    .scan_en(scan_en),
    .inc_valid(slot_event),
    .inc_value({6'd0, slot_run[1], 6'd0, slot_run[0]}),
    .host_read(register_start && histogram_page && host_addr[7]),
    .host_clear(register_start && histogram_page && host_addr[7] && histogram_clear),
    .host_bin(host_addr[6:2]),
    .host_data(run_data)
  );

  // holding register, never reset
  always_ff @(posedge clk_stat) begin
    if (register_start) begin
      host_rdata <= control_data | burst_data | run_data;
    end else if (slot_host[1]) begin
      host_rdata <= base[1];
    end else if (slot_host[0]) begin
      host_rdata <= base[0];
    end
  end

  // an access whose request fell meanwhile (hresetn) completes without raising the acknowledge
  always_ff @(posedge clk_stat or negedge rst_stat_n) begin
    if (!rst_stat_n) begin
      host_ack <= 1'b0;
    end else if (!request) begin
      host_ack <= 1'b0;
    end else if (register_start || host_busy) begin
      host_ack <= 1'b1;
    end
  end

  // age limit
  always_ff @(posedge clk_stat or negedge rst_stat_n) begin
    if (!rst_stat_n) begin
      age_limit <= 5'd16;
    end else if (register_start && control_page && host_addr[4:2] == 3'd0 && host_command == COMMAND_WRITE) begin
      age_limit <= host_wdata[4:0];
    end
  end

  // saturation flag
  // The clear is the register load of the STATUS address alone, without the
  // command, because the slave answers a write to STATUS with ERROR and never
  // passes it on.
  assign status_read = register_start && control_page && host_addr[4:2] == 3'd1;

  always_ff @(posedge clk_stat or negedge rst_stat_n) begin
    if (!rst_stat_n) begin
      saturated <= 1'b0;
    end else if (|saturating) begin
      saturated <= 1'b1;
    end else if (status_read) begin
      saturated <= 1'b0;
    end
  end

  // counter sweep
  always_ff @(posedge clk_stat or negedge rst_stat_n) begin
    if (!rst_stat_n) begin
      sweep_address <= 9'd0;
      stat_available <= 1'b0;
    end else if (!stat_available) begin
      sweep_address <= sweep_address + 9'd1;
      stat_available <= &sweep_address;
    end
  end

  // slot choice
  for (genvar pipe = 0; pipe < 2; pipe++) begin : g_choice
    localparam int FIRST_BANK = pipe * BANKS_PER_PIPE;

    assign host_take[pipe] = counter_start && host_pipe == pipe;
    assign event_take[pipe] = stat_available && !host_take[pipe] && |fifo_valid[FIRST_BANK +: BANKS_PER_PIPE];

    if (BANKS_PER_PIPE == 2) begin : g_turn
      logic turn;

      assign bank_choice[pipe] = fifo_valid[FIRST_BANK + 1] && (turn || !fifo_valid[FIRST_BANK]);

      always_ff @(posedge clk_stat or negedge rst_stat_n) begin
        if (!rst_stat_n) begin
          turn <= 1'b0;
        end else if (event_take[pipe]) begin
          turn <= !bank_choice[pipe];
        end
      end
    end else begin : g_single
      assign bank_choice[pipe] = 1'b0;
    end

    assign event_data[pipe] = fifo_data[FIRST_BANK + int'(bank_choice[pipe])];
    assign select_valid[pipe] = host_take[pipe] || event_take[pipe];
    assign select_address[pipe] = counter_address(host_take[pipe] ? host_flow : event_data[pipe][35:26]);
  end

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_pop
    assign fifo_pop[bank] = event_take[bank / BANKS_PER_PIPE] && bank_choice[bank / BANKS_PER_PIPE] == 1'(bank % BANKS_PER_PIPE);
  end

  // slots
  always_ff @(posedge clk_stat or negedge rst_stat_n) begin
    if (!rst_stat_n) begin
      slot_event <= 2'b00;
      slot_host <= 2'b00;
      slot_clear <= 2'b00;
      slot_forward <= 2'b00;
    end else begin
      for (int pipe = 0; pipe < 2; pipe++) begin
        slot_event[pipe] <= event_take[pipe];
        slot_host[pipe] <= host_take[pipe];
        slot_clear[pipe] <= host_take[pipe] && counter_clear;
        // a read at the edge that writes the same word returns the old word
        slot_forward[pipe] <= select_valid[pipe] && (slot_event[pipe] || slot_host[pipe]) && select_address[pipe] == slot_address[pipe];
      end
    end
  end

  always_ff @(posedge clk_stat) begin
    for (int pipe = 0; pipe < 2; pipe++) begin
      slot_address[pipe] <= select_address[pipe];
      slot_burst[pipe] <= event_data[pipe][25:10];
      slot_run[pipe] <= event_data[pipe][9:0];
      last_result[pipe] <= result[pipe];
    end
  end

  // counter update
  for (genvar pipe = 0; pipe < 2; pipe++) begin : g_pipe
    logic [20:0] lost_sum;
    logic [19:0] lost;
    logic [11:0] bursts;

    assign base[pipe] = slot_forward[pipe] ? last_result[pipe] : read_data[pipe];
    assign lost_sum = {1'b0, base[pipe][19:0]} + {5'd0, slot_burst[pipe]};
    assign lost = lost_sum[20] ? 20'hfffff : lost_sum[19:0];
    assign bursts = &base[pipe][31:20] ? base[pipe][31:20] : base[pipe][31:20] + 12'd1;
    assign saturating[pipe] = slot_event[pipe] && (lost_sum[20] || &base[pipe][31:20]);

    assign result[pipe] = slot_clear[pipe] ? 32'd0 : slot_event[pipe] ? {bursts, lost} : base[pipe];

    sga_sram_512x32 u_counters (
      .clk(clk_stat),
      .scan_en(scan_en),
      .rd_en(select_valid[pipe]),
      .rd_addr(select_address[pipe]),
      .rd_data(read_data[pipe]),
      .wr_en(!stat_available || slot_event[pipe] || slot_clear[pipe]),
      .wr_addr(stat_available ? slot_address[pipe] : sweep_address),
      .wr_mask(4'b1111),
      .wr_data(stat_available ? result[pipe] : 32'd0)
    );
  end

endmodule
