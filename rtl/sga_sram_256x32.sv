module sga_sram_256x32 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [31:0] rd_data,
  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [3:0]  wr_mask,
  input  logic [31:0] wr_data
);

  logic read_select_n;
  logic write_select_n;
  logic [31:0] unused_dout0;
  logic        write_clk;
  logic        read_clk;

  assign read_select_n = ~rd_en;
  assign write_select_n = ~wr_en;

  // each port is clocked only in the cycles that use it
  sga_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (wr_en),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  sga_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (rd_en),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  // port 0 only writes, port 1 only reads
  sky130_sram_1kbyte_1rw1r_32x256_8 u_sram (
    .clk0   (write_clk),
    .csb0   (write_select_n),
    .web0   (1'b0),
    .wmask0 (wr_mask),
    .addr0  (wr_addr),
    .din0   (wr_data),
    .dout0  (unused_dout0),
    .clk1   (read_clk),
    .csb1   (read_select_n),
    .addr1  (rd_addr),
    .dout1  (rd_data)
  );

endmodule
