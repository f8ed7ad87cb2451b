module bank_release_check (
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

  // dividers bypassed, scan shift off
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
    .test_mode   (1'b1),
    .scan_en     (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out)
  );

  // sweep counters
  // With the dividers bypassed every domain counts core edges. The counter
  // sweep starts at the first edge after rst_n rises, and the head sweeps
  // start once the bank synchronizer has released, which is at most two
  // edges later.
  logic [7:0] head_count;
  logic       head_done;
  logic [8:0] counter_count;
  logic       released;
  logic       bank_released;

  assign head_count = dut.g_bank[0].u_engine.sweep_address;
  assign head_done = dut.g_bank[0].u_engine.sweep_done;
  assign counter_count = dut.u_stats.sweep_address;
  assign released = dut.rst_stat_n;
  assign bank_released = dut.rst_bank_n;

  always_comb begin
    heads_alike: assert ((dut.engine_sweep_done == {4{head_done}})
                         && (dut.g_bank[1].u_engine.sweep_address == head_count)
                         && (dut.g_bank[2].u_engine.sweep_address == head_count)
                         && (dut.g_bank[3].u_engine.sweep_address == head_count));
    stages_in_order: assert (!dut.u_reset_bank.stage2 || dut.u_reset_bank.stage1);
    bank_after_stat: assert (released || !bank_released);
    bank_in_reset: assert (!released || bank_released
                           || (head_count == 8'd0 && !head_done && !dut.u_reset_bank.stage2
                               && counter_count == 9'(dut.u_reset_bank.stage1)));
    head_lag: assert (!released || !bank_released || head_done || (10'(head_count) + 10'd2 >= 10'(counter_count)));
    available_after_wrap: assert (!dut.stat_available || counter_count == 9'd0);
    sweeps_in_order: assert (!dut.stat_available || (&dut.engine_sweep_done));
  end

  // nothing reaches the banks before the statistics are available
  // No descriptor is accepted, no queue holds an entry and no event is
  // taken, so every bank register with a reset still holds its reset value
  // when the available level rises, but for the sweep registers.
  logic idle;

  always_comb begin
    idle = !desc0_ready && !desc1_ready && (dut.u_ingress.lane_valid == 2'b00) && (dut.u_ingress.skid_count == 2'd0)
           && (dut.push_valid == '0);
    for (int bank = 0; bank < 4; bank++) begin
      idle = idle && (dut.queue_free[bank] == 5'd16) && !dut.drain_valid[bank] && !dut.fifo_pop[bank];
    end
    idle = idle
      && (dut.g_bank[0].u_engine.head_pointer == 3'd0) && (dut.g_bank[0].u_engine.tail_pointer == 3'd0)
      && (dut.g_bank[0].u_engine.issue_pointer == 3'd0) && !dut.g_bank[0].u_engine.stage1_valid
      && !dut.g_bank[0].u_engine.stage2_valid && !dut.g_bank[0].u_engine.result1_valid
      && (dut.g_bank[0].u_engine.late_count == 32'd0) && (dut.g_bank[0].u_engine.late_step == 8'd0)
      && (dut.g_bank[0].u_fifo.write_pointer == 3'd0) && (dut.g_bank[0].u_fifo.read_pointer == 3'd0)
      && (dut.g_bank[1].u_engine.head_pointer == 3'd0) && (dut.g_bank[1].u_engine.tail_pointer == 3'd0)
      && (dut.g_bank[1].u_engine.issue_pointer == 3'd0) && !dut.g_bank[1].u_engine.stage1_valid
      && !dut.g_bank[1].u_engine.stage2_valid && !dut.g_bank[1].u_engine.result1_valid
      && (dut.g_bank[1].u_engine.late_count == 32'd0) && (dut.g_bank[1].u_engine.late_step == 8'd0)
      && (dut.g_bank[1].u_fifo.write_pointer == 3'd0) && (dut.g_bank[1].u_fifo.read_pointer == 3'd0)
      && (dut.g_bank[2].u_engine.head_pointer == 3'd0) && (dut.g_bank[2].u_engine.tail_pointer == 3'd0)
      && (dut.g_bank[2].u_engine.issue_pointer == 3'd0) && !dut.g_bank[2].u_engine.stage1_valid
      && !dut.g_bank[2].u_engine.stage2_valid && !dut.g_bank[2].u_engine.result1_valid
      && (dut.g_bank[2].u_engine.late_count == 32'd0) && (dut.g_bank[2].u_engine.late_step == 8'd0)
      && (dut.g_bank[2].u_fifo.write_pointer == 3'd0) && (dut.g_bank[2].u_fifo.read_pointer == 3'd0)
      && (dut.g_bank[3].u_engine.head_pointer == 3'd0) && (dut.g_bank[3].u_engine.tail_pointer == 3'd0)
      && (dut.g_bank[3].u_engine.issue_pointer == 3'd0) && !dut.g_bank[3].u_engine.stage1_valid
      && !dut.g_bank[3].u_engine.stage2_valid && !dut.g_bank[3].u_engine.result1_valid
      && (dut.g_bank[3].u_engine.late_count == 32'd0) && (dut.g_bank[3].u_engine.late_step == 8'd0)
      && (dut.g_bank[3].u_fifo.write_pointer == 3'd0) && (dut.g_bank[3].u_fifo.read_pointer == 3'd0);
    banks_idle: assert (dut.stat_available || idle);
  end

endmodule
