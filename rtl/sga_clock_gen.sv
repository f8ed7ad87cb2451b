module sga_clock_gen (
  input  logic clk_core,
  input  logic rst_n,
  input  logic test_mode,
  input  logic rst_core_n,
  input  logic rst_bank_n,
  output logic clk_core_tree,
  output logic clk_bank,
  output logic clk_stat,
  output logic bank_edge_next
);

  logic rst_divider_n;
  logic bank_q;
  logic stat_q;
  logic core_delayed;
  logic bank_bypass;
  logic stat_bypass;
  logic bank_toggle;
  logic bank_sample;

  // divider at the root
  sga_reset_sync u_reset_divider (
    .clk       (clk_core),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_divider_n)
  );

  // The statistics flop toggles only where the bank flop rises, so every
  // statistics rising edge is also a bank rising edge. Blocking assignments
  // make the divided clocks rise in the same simulation step as the core tree.
  // With non-blocking ones, bank and statistics registers would take the new
  // values of core registers.
  always_ff @(posedge clk_core or negedge rst_divider_n) begin
    if (!rst_divider_n) begin
      stat_q = 1'b0;
      bank_q = 1'b0;
    end else begin
      stat_q = stat_q ^ ~bank_q;
      bank_q = ~bank_q;
    end
  end

  // Every root passes one delay cell, close to the divider's clock-to-output,
  // and one mux, so the three trees start alike in both modes.
  sky130_fd_sc_hd__clkdlybuf4s25_1 u_core_delay (
    .A (clk_core),
    .X (core_delayed)
  );

  sky130_fd_sc_hd__clkdlybuf4s25_1 u_bank_delay (
    .A (clk_core),
    .X (bank_bypass)
  );

  sky130_fd_sc_hd__clkdlybuf4s25_1 u_stat_delay (
    .A (clk_core),
    .X (stat_bypass)
  );

  sga_clock_mux u_core_mux (
    .clk0    (core_delayed),
    .clk1    (core_delayed),
    .select  (1'b0),
    .clk_out (clk_core_tree)
  );

  sga_clock_mux u_bank_mux (
    .clk0    (bank_q),
    .clk1    (bank_bypass),
    .select  (test_mode),
    .clk_out (clk_bank)
  );

  sga_clock_mux u_stat_mux (
    .clk0    (stat_q),
    .clk1    (stat_bypass),
    .select  (test_mode),
    .clk_out (clk_stat)
  );

  // bank phase
  always_ff @(posedge clk_bank or negedge rst_bank_n) begin
    if (!rst_bank_n) begin
      bank_toggle <= 1'b0;
    end else begin
      bank_toggle <= ~bank_toggle;
    end
  end

  always_ff @(posedge clk_core_tree or negedge rst_core_n) begin
    if (!rst_core_n) begin
      bank_sample <= 1'b0;
    end else begin
      bank_sample <= bank_toggle;
    end
  end

  assign bank_edge_next = bank_toggle == bank_sample;

  // divided clock alignment
  stat_rise_is_bank_rise: assert property (
    @(posedge clk_core) disable iff (test_mode || !rst_divider_n)
    $rose(clk_stat) |-> $rose(clk_bank)
  );

endmodule
