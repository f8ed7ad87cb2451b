module four_state_tb;

  localparam real WATCHDOG_NS = 200000.0;

  // Ready loads high at core edge 2056 after rst_n rises at the earliest: two edges for the
  // divider's synchronizer, one to the first statistics edge, one statistics cycle for its own
  // synchronizer, the 512-cycle counter sweep and the ready register. It is sampled between
  // edges, and one more edge is allowed for the release between two edges.
  localparam int READY_EARLIEST_EDGE = 2 + 1 + 4 + 4 * 512 + 1;
  localparam int READY_LIMIT_CYCLES = READY_EARLIEST_EDGE + 2;

  // periods and reset lengths, given by the make target
  real core_period_ns = 10.0;
  real hclk_period_ns = 25.0;
  real hclk_phase_ns = 3.3;
  int  rst_n_cycles = 4;
  int  hresetn_cycles = 10;

  localparam logic [13:0] CONFIG_ADDRESS = 14'h3000;
  localparam logic [13:0] STATUS_ADDRESS = 14'h3004;
  localparam logic [13:0] ERROR_DROPS_ADDRESS = 14'h3008;
  localparam logic [13:0] FLOW_CLEAR_ADDRESS = 14'h1000;

  // ports
  // data inputs stay unknown whenever their valid or select is low
  logic        clk_core = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n = 1'b1;
  logic        hresetn = 1'b1;
  logic        desc0_valid = 1'b0;
  logic [63:0] desc0_data = 'x;
  wire         desc0_ready;
  logic        desc1_valid = 1'b0;
  logic [63:0] desc1_data = 'x;
  wire         desc1_ready;
  logic        hsel = 1'b0;
  logic [13:0] haddr = 'x;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'bx;
  logic [2:0]  hsize = 'x;
  logic [31:0] hwdata = 'x;
  wire         hready;
  wire  [31:0] hrdata;
  wire         hreadyout;
  wire         hresp;
  wire  [7:0]  scan_out;

  // one slave on the bus
  assign hready = hreadyout;

  benguela_sga dut (
    .clk_core    (clk_core),
    .rst_n       (rst_n),
    .desc0_valid (desc0_valid),
    .desc0_data  (desc0_data),
    .desc0_ready (desc0_ready),
    .desc1_valid (desc1_valid),
    .desc1_data  (desc1_data),
    .desc1_ready (desc1_ready),
    .hclk        (hclk),
    .hresetn     (hresetn),
    .hsel        (hsel),
    .haddr       (haddr),
    .htrans      (htrans),
    .hwrite      (hwrite),
    .hsize       (hsize),
    .hwdata      (hwdata),
    .hready      (hready),
    .hrdata      (hrdata),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out)
  );

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    void'($value$plusargs("hclk_ns=%f", hclk_period_ns));
    void'($value$plusargs("hclk_phase_ns=%f", hclk_phase_ns));
    void'($value$plusargs("rst_n_cycles=%d", rst_n_cycles));
    void'($value$plusargs("hresetn_cycles=%d", hresetn_cycles));
    fork
      forever #(core_period_ns / 2) clk_core = ~clk_core;
      begin
        #(hclk_phase_ns);
        forever begin
          hclk = 1'b1;
          #(hclk_period_ns / 2);
          hclk = 1'b0;
          #(hclk_period_ns / 2);
        end
      end
    join_none
  end

  // control outputs
  // each side is checked from the assertion of its own reset on, in the
  // middle of every cycle of its clock
  bit core_checked = 0;
  bit fabric_checked = 0;
  int core_samples = 0;
  int fabric_samples = 0;
  int unknown_count = 0;
  int data_unknown_count = 0;

  task automatic unknown(input string name, input logic value, input bit released);
    unknown_count++;
    if (unknown_count <= 20) begin
      $error("%s is %b %s at %0.1f ns", name, value, released ? "after reset" : "in reset", $realtime);
    end
  endtask

  always @(negedge clk_core) begin
    if (core_checked) begin
      core_samples++;
      if ($isunknown(desc0_ready)) begin
        unknown("desc0_ready", desc0_ready, rst_n);
      end
      if ($isunknown(desc1_ready)) begin
        unknown("desc1_ready", desc1_ready, rst_n);
      end
    end
  end

  always @(negedge hclk) begin
    if (fabric_checked) begin
      fabric_samples++;
      if ($isunknown(hreadyout)) begin
        unknown("hreadyout", hreadyout, hresetn);
      end
      if ($isunknown(hresp)) begin
        unknown("hresp", hresp, hresetn);
      end
    end
  end

  // resets at their minimum lengths
  real core_release_ns;

  task automatic core_reset();
    rst_n = 1'b0;
    core_checked = 1;
    #(rst_n_cycles * core_period_ns);
    rst_n = 1'b1;
    core_release_ns = $realtime;
  endtask

  // hresetn is asserted and released 1 ns after an hclk edge, so that it lasts exactly its minimum
  task automatic fabric_reset();
    @(posedge hclk);
    #1;
    hresetn = 1'b0;
    fabric_checked = 1;
    repeat (hresetn_cycles) @(posedge hclk);
    #1;
    hresetn = 1'b1;
  endtask

  // AHB-Lite single transfers
  task automatic wait_hready(input logic [13:0] address);
    int cycles = 0;
    do begin
      @(posedge hclk);
      cycles++;
      if (cycles > 200) begin
        $fatal(1, "transfer to 0x%04x: hready not high after 200 cycles", address);
      end
    end while (hready !== 1'b1);
  endtask

  task automatic transfer(input logic [13:0] address, input bit write, input logic [31:0] data,
                          input logic [2:0] size, output bit error);
    @(posedge hclk);
    #1;
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = write;
    hsize = size;
    wait_hready(address);
    #1;
    hsel = 1'b0;
    htrans = 2'b00;
    haddr = 'x;
    hwrite = 1'bx;
    hsize = 'x;
    hwdata = write ? data : 'x;
    wait_hready(address);
    error = hresp;
    if (!write && !error) begin
      data_unknown_count += $isunknown(hrdata);
      $display("read of 0x%04x: 0x%08x", address, hrdata);
    end
    #1;
    hwdata = 'x;
  endtask

  task automatic read(input logic [13:0] address, output bit error);
    transfer(address, 1'b0, 'x, 3'b010, error);
  endtask

  task automatic write(input logic [13:0] address, input logic [31:0] data, output bit error);
    transfer(address, 1'b1, data, 3'b010, error);
  endtask

  // descriptor lanes
  // flow 5 and flow 8 of bank 1 and 0, with one number missing on each
  task automatic descriptors(input int count);
    logic [15:0] seq = 16'd100;
    for (int index = 0; index < count; index++) begin
      @(posedge clk_core);
      #1;
      desc0_valid = 1'b1;
      desc0_data = {32'h0, 6'd0, seq, 10'd5};
      desc1_valid = 1'b1;
      desc1_data = {32'h0, 6'd0, seq + 16'd1, 10'd8};
      do @(posedge clk_core); while (!(desc0_ready === 1'b1 && desc1_ready === 1'b1));
      #1;
      desc0_valid = 1'b0;
      desc1_valid = 1'b0;
      desc0_data = 'x;
      desc1_data = 'x;
      seq += (index == count / 2) ? 16'd3 : 16'd2;
    end
  endtask

  task automatic wait_ready(input real since_ns);
    while (!(desc0_ready === 1'b1 && desc1_ready === 1'b1)) begin
      @(negedge clk_core);
      if ($realtime - since_ns > READY_LIMIT_CYCLES * core_period_ns) begin
        $fatal(1, "ready still low %0.0f ns after rst_n", $realtime - since_ns);
      end
    end
    $display("ready %0.0f ns after rst_n", $realtime - since_ns);
  endtask

  // run
  string order = "together";
  bit error;

  initial begin
    void'($value$plusargs("order=%s", order));
    $display("four-state reset run, order %s, clk_core %0.3f ns, hclk %0.3f ns, rst_n %0d core cycles, hresetn %0d hclk cycles",
             order, core_period_ns, hclk_period_ns, rst_n_cycles, hresetn_cycles);
    #1;
    case (order)
      "together": begin
        fork
          core_reset();
          fabric_reset();
        join
      end
      "core_first": begin
        core_reset();
        #(200 * core_period_ns);
        fabric_reset();
      end
      "fabric_first": begin
        fabric_reset();
        #(200 * core_period_ns);
        core_reset();
      end
      default: $fatal(1, "unknown order %s", order);
    endcase

    // an access in the first cycle after hresetn, during the sweep
    read(STATUS_ADDRESS, error);
    $display("STATUS during the sweep: %s", error ? "ERROR" : "OKAY");

    // traffic once the sweeps end
    wait_ready(core_release_ns);
    for (int attempt = 0; attempt < 100; attempt++) begin
      read(STATUS_ADDRESS, error);
      if (!error) begin
        break;
      end
    end
    write(CONFIG_ADDRESS, 32'd4, error);
    $display("CONFIG write: %s", error ? "ERROR" : "OKAY");
    descriptors(40);
    repeat (400) @(posedge clk_core);
    read(STATUS_ADDRESS, error);
    read(CONFIG_ADDRESS, error);
    read(ERROR_DROPS_ADDRESS, error);
    read(14'd5 << 2, error);
    read(FLOW_CLEAR_ADDRESS | (14'd8 << 2), error);
    read(14'h3ffc, error);
    $display("unmapped read: %s", error ? "ERROR" : "OKAY");
    transfer(14'h0002, 1'b0, 'x, 3'b001, error);
    $display("halfword read: %s", error ? "ERROR" : "OKAY");
    repeat (20) @(posedge hclk);

    $display("%0d core and %0d hclk samples, %0d unknown control values, %0d reads with unknown data",
             core_samples, fabric_samples, unknown_count, data_unknown_count);
    if (unknown_count == 0 && core_samples > 0 && fabric_samples > 0) begin
      $display("four-state: PASS");
    end else begin
      $error("four-state: FAIL");
    end
    $finish;
  end

  initial begin
    #(WATCHDOG_NS);
    $fatal(1, "watchdog at %0.0f ns", $realtime);
  end

endmodule
