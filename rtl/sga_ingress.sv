module sga_ingress #(
  parameter int NUM_BANKS = 4,
  localparam int BANK_BITS = $clog2(NUM_BANKS),
  localparam int INDEX_BITS = 10 - BANK_BITS
) (
  input  logic                          clk_core_tree,
  input  logic                          rst_core_n,
  input  logic                          desc0_valid,
  input  logic [31:0]                   desc0_data,
  output logic                          desc0_ready,
  input  logic                          desc1_valid,
  input  logic [31:0]                   desc1_data,
  output logic                          desc1_ready,
  input  logic                          sweep_done,
  input  logic [NUM_BANKS-1:0][4:0]     queue_free,
  output logic [NUM_BANKS-1:0][1:0]     push_valid,
  output logic [NUM_BANKS-1:0][1:0][INDEX_BITS-1:0] push_index,
  output logic [NUM_BANKS-1:0][1:0][15:0] push_seq,
  output logic [NUM_BANKS-1:0][1:0]     push_resync,
  output logic [31:0]                   error_drops
);

  typedef struct packed {
    logic        push;
    logic [9:0]  flow;
    logic [15:0] seq;
    logic        resync;
  } descriptor_t;

  // lane registers at the pins
  // The data flops load every cycle, so that each descriptor bit meets a flop
  // first. Only valid is gated by ready.
  logic [1:0]       lane_valid;
  logic [1:0][27:0] lane_data;

  always_ff @(posedge clk_core_tree or negedge rst_core_n) begin
    if (!rst_core_n) begin
      lane_valid <= '0;
      lane_data <= '0;
    end else begin
      lane_valid[0] <= desc0_valid & desc0_ready;
      lane_valid[1] <= desc1_valid & desc1_ready;
      lane_data[0] <= desc0_data[27:0];
      lane_data[1] <= desc1_data[27:0];
    end
  end

  // error drops
  logic [1:0]  lane_error;
  logic [32:0] drops_sum;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      lane_error[lane] = lane_valid[lane] & lane_data[lane][27];
    end
    drops_sum = {1'b0, error_drops} + 33'(lane_error[0]) + 33'(lane_error[1]);
  end

  always_ff @(posedge clk_core_tree or negedge rst_core_n) begin
    if (!rst_core_n) begin
      error_drops <= '0;
    end else if (|lane_error) begin
      error_drops <= drops_sum[32] ? '1 : drops_sum[31:0];
    end
  end

  // pair of this cycle's arrivals
  descriptor_t [1:0] arrival;
  logic              arrival_any;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      arrival[lane].push = lane_valid[lane] & ~lane_data[lane][27];
      arrival[lane].flow = lane_data[lane][9:0];
      arrival[lane].seq = lane_data[lane][25:10];
      arrival[lane].resync = lane_data[lane][26];
    end
    arrival_any = arrival[0].push | arrival[1].push;
  end

  // skid buffer of pairs, so that both lanes keep one order
  descriptor_t [1:0] skid_first;
  descriptor_t [1:0] skid_second;
  logic [1:0]        skid_count;
  descriptor_t [1:0] head;
  logic              head_any;
  logic [1:0]        lane_clear;
  logic              forward;

  always_comb begin
    head = (skid_count != 2'd0) ? skid_first : arrival;
    head_any = (skid_count != 2'd0) | arrival_any;
    for (int lane = 0; lane < 2; lane++) begin
      lane_clear[lane] = ~head[lane].push | (queue_free[head[lane].flow[BANK_BITS-1:0]] >= 5'd4);
    end
    forward = head_any & lane_clear[0] & lane_clear[1];
  end

  logic [1:0]        skid_count_next;
  descriptor_t [1:0] skid_first_next;
  descriptor_t [1:0] skid_second_next;

  always_comb begin
    skid_count_next = skid_count;
    skid_first_next = skid_first;
    skid_second_next = skid_second;
    case (skid_count)
      2'd0: begin
        if (arrival_any & ~forward) begin
          skid_first_next = arrival;
          skid_count_next = 2'd1;
        end
      end
      2'd1: begin
        if (forward & arrival_any) begin
          skid_first_next = arrival;
        end else if (forward) begin
          skid_count_next = 2'd0;
        end else if (arrival_any) begin
          skid_second_next = arrival;
          skid_count_next = 2'd2;
        end
      end
      default: begin
        if (forward & arrival_any) begin
          skid_first_next = skid_second;
          skid_second_next = arrival;
        end else if (forward) begin
          skid_first_next = skid_second;
          skid_count_next = 2'd1;
        end
      end
    endcase
  end

  always_ff @(posedge clk_core_tree or negedge rst_core_n) begin
    if (!rst_core_n) begin
      skid_count <= '0;
      skid_first <= '0;
      skid_second <= '0;
    end else begin
      skid_count <= skid_count_next;
      skid_first <= skid_first_next;
      skid_second <= skid_second_next;
    end
  end

  skid_never_overflows: assert property (
    @(posedge clk_core_tree) disable iff (!rst_core_n)
    (skid_count == 2'd2) & arrival_any |-> forward
  );

  // ready
  // Ready is a register, so a pair can still arrive at the edge after it
  // falls. It stays high only while the skid buffer after this edge, together
  // with a pair accepted at this edge, holds at most one pair, which leaves
  // room for both.
  logic ready_next;

  always_comb begin
    ready_next = sweep_done & ((skid_count_next == 2'd0) | ((skid_count_next == 2'd1) & ~desc0_ready));
  end

  always_ff @(posedge clk_core_tree or negedge rst_core_n) begin
    if (!rst_core_n) begin
      desc0_ready <= 1'b0;
      desc1_ready <= 1'b0;
    end else begin
      desc0_ready <= ready_next;
      desc1_ready <= ready_next;
    end
  end

  // push valid, slot 0 from lane 0
  always_ff @(posedge clk_core_tree or negedge rst_core_n) begin
    if (!rst_core_n) begin
      push_valid <= '0;
    end else begin
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        for (int lane = 0; lane < 2; lane++) begin
          push_valid[bank][lane] <= forward & head[lane].push & (head[lane].flow[BANK_BITS-1:0] == BANK_BITS'(bank));
        end
      end
    end
  end

  // push words
  // Each queue has its own copy, loaded only when a descriptor goes to that
  // bank, so the words of idle cycles and of other banks never reach its
  // compares.
  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_push
    logic                       push_load;
    logic [1:0][INDEX_BITS-1:0] index;
    logic [1:0][15:0]           seq;
    logic [1:0]                 resync;

    assign push_load = forward & ((head[0].push & (head[0].flow[BANK_BITS-1:0] == BANK_BITS'(bank))) | (head[1].push & (head[1].flow[BANK_BITS-1:0] == BANK_BITS'(bank))));

    always_ff @(posedge clk_core_tree or negedge rst_core_n) begin
      if (!rst_core_n) begin
        index <= '0;
        seq <= '0;
        resync <= '0;
      end else if (push_load) begin
        for (int lane = 0; lane < 2; lane++) begin
          index[lane] <= head[lane].flow[9:BANK_BITS];
          seq[lane] <= head[lane].seq;
          resync[lane] <= head[lane].resync;
        end
      end
    end

    assign push_index[bank] = index;
    assign push_seq[bank] = seq;
    assign push_resync[bank] = resync;
  end

endmodule
