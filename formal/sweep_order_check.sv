module sweep_order_check #(
  parameter bit TEST_MODE = 1'b0
) (
  input  logic        rst_n,
  input  logic        desc0_valid,
  input  logic [63:0] desc0_data,
  input  logic        desc1_valid,
  input  logic [63:0] desc1_data,
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [13:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready
);

  // clk_core toggles at every step of the proof, and rst_n is low until its first edge
  logic clk_core;
  logic started = 1'b0;

  core_clock u_core_clock (
    .clk (clk_core)
  );

  always_ff @(posedge clk_core) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  logic        desc0_ready;
  logic        desc1_ready;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic [7:0]  scan_out;

  benguela_sga #(
    .NUM_BANKS (4)
  ) dut (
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
    .test_mode   (TEST_MODE),
    .scan_en     (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out)
  );

  // sweep counters
  // The head sweep counts one bank edge ahead of twice the counter sweep,
  // and two ahead after a statistics edge that falls, so it ends at 256
  // before the counter sweep reaches 128. With the dividers bypassed both
  // count every core edge from the same release.
  logic [7:0] head_count;
  logic       head_done;
  logic [8:0] counter_count;
  logic       stat_rise_next;
  logic [9:0] head_lead;

  assign head_count = dut.g_bank[0].u_engine.sweep_address;
  assign head_done = dut.g_bank[0].u_engine.sweep_done;
  assign counter_count = dut.u_stats.sweep_address;
  assign stat_rise_next = !dut.u_clock_gen.stat_q;
  assign head_lead = TEST_MODE ? 10'(counter_count) : {counter_count, 1'b0} + 10'(stat_rise_next);

  always_comb begin
    heads_alike: assert ((dut.engine_sweep_done == {4{head_done}})
                         && (dut.g_bank[1].u_engine.sweep_address == head_count)
                         && (dut.g_bank[2].u_engine.sweep_address == head_count)
                         && (dut.g_bank[3].u_engine.sweep_address == head_count));
    stages_in_order: assert ((!dut.u_reset_bank.stage2 || dut.u_reset_bank.stage1)
                             && (!dut.u_reset_stat.stage2 || dut.u_reset_stat.stage1)
                             && (!dut.u_clock_gen.u_reset_divider.stage2 || dut.u_clock_gen.u_reset_divider.stage1));
    stat_after_bank: assert ((!dut.u_reset_stat.stage1 || dut.u_reset_bank.stage1)
                             && (!dut.u_reset_stat.stage2 || dut.u_reset_bank.stage2));
    head_ahead: assert (head_done || !dut.rst_stat_n || (10'(head_count) >= head_lead));
    available_after_wrap: assert (!dut.stat_available || counter_count == 9'd0);
    sweeps_in_order: assert (!dut.stat_available || (&dut.engine_sweep_done));
  end

endmodule
