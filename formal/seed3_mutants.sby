[tasks]
m22_decisions queue proof decisions
m22 queue proof tied
m95 decode proof pdr
m95_visible decode visible
m04_bins bins proof
m04_unit bins unit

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

[engines]
queue: smtbmc z3
pdr: abc pdr
visible: abc bmc3
bins: smtbmc z3

[script]
--pycode-begin--
if "queue" in tags:
    options = " -G DECISIONS=1" if "decisions" in tags else " -G TIED_DECISIONS=1"
    output("read_slang sga_clock_gate_formal.sv sga_coalesce_queue.sv sga_coalesce_queue_mutant.sv queue_mutant_miter.sv --top queue_mutant_miter" + options)
if "decode" in tags:
    output("read_slang sga_sync.sv sga_clock_gate_formal.sv sram_formal.sv sga_sram_512x32.sv sga_histogram.sv sga_ahb_slave.sv sga_stats.sv sga_stats_mutant.sv stats_decode_check.sv --top stats_decode_check")
if "bins" in tags:
    output("read_slang sga_clock_gate_formal.sv sga_histogram.sv histogram_bin_check.sv --top histogram_bin_check")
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

[file sram_formal.sv]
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
