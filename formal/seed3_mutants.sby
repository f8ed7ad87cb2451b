[tasks]
m22_decisions queue proof decisions
m22 queue proof tied
m95 decode proof pdr
m95_visible decode visible
m04_bins bins proof
m04_unit bins unit
m106_release bank proof induction mutant
m106_release_original bank proof induction
m106_stuck bank held
m106_short_sweep bank short

[options]
proof: mode prove
queue: depth 1
queue: timeout 600
decode: timeout 600
visible: mode bmc
visible: depth 560
bins: depth 2
bins: timeout 300
unit: mode bmc
unit: depth 4
bank: multiclock on
bank: depth 24
bank: timeout 900
held: mode bmc
held: depth 40
short: mode bmc
short: depth 60

[engines]
queue: smtbmc z3
pdr: abc pdr
visible: abc bmc3
bins: smtbmc z3
induction: smtbmc yices
held: smtbmc yices
short: abc bmc3

[script]
--pycode-begin--
if "queue" in tags:
    options = " -G DECISIONS=1" if "decisions" in tags else " -G TIED_DECISIONS=1"
    output("read_slang sga_clock_gate_formal.sv sga_coalesce_queue.sv sga_coalesce_queue_mutant.sv queue_mutant_miter.sv --top queue_mutant_miter" + options)
if "decode" in tags:
    output("read_slang sga_sync.sv sga_clock_gate_formal.sv sram_formal.sv sga_sram_512x32.sv sga_histogram.sv sga_ahb_slave.sv sga_stats.sv sga_stats_mutant.sv stats_decode_check.sv --top stats_decode_check")
if "bins" in tags:
    output("read_slang sga_clock_gate_formal.sv sga_histogram.sv histogram_bin_check.sv --top histogram_bin_check")
if "bank" in tags:
    names = "benguela_sga sga_ahb_slave sga_burst_fifo sga_clock_gen sga_clock_mux sga_coalesce_queue sga_histogram sga_ingress sga_range_engine sga_reset_sync sga_sram_256x32 sga_sram_512x32 sga_stats sga_sync"
    files = " ".join(name + ".sv" for name in names.split())
    output("read_verilog -formal core_clock.v")
    output("read_slang cells_formal.sv sram_formal.sv sga_clock_gate_formal.sv " + files + " bank_release_check.sv --top bank_release_check")
--pycode-end--
prep -flatten
tied: cutpoint w:u_mutant.match w:u_mutant.append0 w:u_mutant.prepend0 w:u_mutant.append1 w:u_mutant.prepend1

[files]
queue: queue_mutant_miter.sv
queue: sga_clock_gate_formal.sv
queue: sga_coalesce_queue.sv sga_coalesce_queue_original.sv
queue: sga_coalesce_queue_mutant.sv sga_coalesce_queue_22.sv
decode: stats_decode_check.sv
decode: sga_clock_gate_formal.sv
decode: sga_sync.sv sga_sync_original.sv
decode: sga_ahb_slave.sv sga_ahb_slave_original.sv
decode: sga_sram_512x32.sv sga_sram_512x32_original.sv
decode: sga_histogram.sv sga_histogram_original.sv
decode: sga_stats.sv sga_stats_original.sv
m95: sga_stats_mutant.sv sga_stats_95.sv
m95_visible: sga_stats_mutant.sv sga_stats_95_visible.sv
bins: histogram_bin_check.sv
bins: sga_clock_gate_formal.sv
m04_bins: sga_histogram.sv sga_histogram_original.sv
m04_unit: sga_histogram.sv sga_histogram_04.sv
bank: bank_release_check.sv
bank: sga_clock_gate_formal.sv
bank: sga_ahb_slave.sv sga_ahb_slave_original.sv
bank: sga_burst_fifo.sv sga_burst_fifo_original.sv
bank: sga_clock_gen.sv sga_clock_gen_original.sv
bank: sga_clock_mux.sv sga_clock_mux_original.sv
bank: sga_coalesce_queue.sv sga_coalesce_queue_original.sv
bank: sga_histogram.sv sga_histogram_original.sv
bank: sga_ingress.sv sga_ingress_original.sv
bank: sga_range_engine.sv sga_range_engine_original.sv
bank: sga_sram_256x32.sv sga_sram_256x32_original.sv
bank: sga_sram_512x32.sv sga_sram_512x32_original.sv
induction: sga_stats.sv sga_stats_original.sv
held: sga_stats.sv sga_stats_original.sv
short: sga_stats.sv sga_stats_short.sv
bank: sga_sync.sv sga_sync_original.sv
m106_release: benguela_sga.sv benguela_sga_106.sv
m106_release: sga_reset_sync.sv sga_reset_sync_106.sv
m106_release_original: benguela_sga.sv benguela_sga_original.sv
m106_release_original: sga_reset_sync.sv sga_reset_sync_original.sv
m106_stuck: benguela_sga.sv benguela_sga_106_stuck.sv
m106_stuck: sga_reset_sync.sv sga_reset_sync_106_stuck.sv
m106_short_sweep: benguela_sga.sv benguela_sga_106.sv
m106_short_sweep: sga_reset_sync.sv sga_reset_sync_106.sv

[file sram_formal.sv]
module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [7:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [7:0]  addr1,
  output logic [31:0] dout1
);
  assign dout0 = '0;
  assign dout1 = '0;
endmodule

module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [8:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [8:0]  addr1,
  output logic [31:0] dout1
);
  assign dout0 = '0;
  assign dout1 = '0;
endmodule

[file core_clock.v]
module core_clock (
  output reg clk
);
  initial clk = 1'b0;
  always @($global_clock) clk <= !clk;
endmodule

[file cells_formal.sv]
module sky130_fd_sc_hd__clkdlybuf4s25_1 (
  input  logic A,
  output logic X
);
  assign X = A;
endmodule

module sky130_fd_sc_hd__mux2_4 (
  input  logic A0,
  input  logic A1,
  input  logic S,
  output logic X
);
  assign X = S ? A1 : A0;
endmodule
