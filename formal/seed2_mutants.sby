[tasks]
m22_decisions queue proof decisions
m22 queue proof tied
m28 slave proof pdr
m30 slave proof pdr decode
m30_visible slave visible decode
m26 slave visible
m28_free_bus slave visible free_bus
m10_sweeps sweep counters proof induction
m10_sweeps_bypassed sweep counters proof induction bypassed
m10_short_sweep sweep short

[options]
proof: mode prove
queue: depth 1
queue: timeout 600
slave: timeout 300
sweep: multiclock on
sweep: depth 24
sweep: timeout 600
visible: mode bmc
visible: depth 24
short: mode bmc
short: depth 700

[engines]
queue: smtbmc z3
pdr: abc pdr
visible: smtbmc yices
induction: smtbmc yices
short: abc bmc3

[script]
--pycode-begin--
if "queue" in tags:
    options = " -G DECISIONS=1" if "decisions" in tags else " -G TIED_DECISIONS=1"
    output("read_slang sga_clock_gate_formal.sv sga_coalesce_queue.sv sga_coalesce_queue_mutant.sv queue_mutant_miter.sv --top queue_mutant_miter" + options)
if "slave" in tags:
    options = ""
    files = "sga_sync.sv sga_ahb_slave.sv sga_ahb_slave_mutant.sv"
    if "decode" in tags:
        options += " -G STATS_DECODE=1"
        files += " sga_clock_gate_formal.sv sram_formal.sv sga_sram_512x32.sv sga_histogram.sv sga_stats.sv"
    if "free_bus" in tags:
        options += " -G FREE_BUS=1"
    output(f"read_slang {files} slave_mutant_miter.sv --top slave_mutant_miter" + options)
if "sweep" in tags:
    options = " -G TEST_MODE=1" if "bypassed" in tags else ""
    names = "benguela_sga sga_ahb_slave sga_burst_fifo sga_clock_gen sga_clock_mux sga_coalesce_queue sga_histogram sga_ingress sga_range_engine sga_reset_sync sga_sram_256x32 sga_sram_512x32 sga_stats sga_sync"
    files = " ".join(name + ".sv" for name in names.split())
    output("read_verilog -formal core_clock.v")
    output("read_slang cells_formal.sv sram_formal.sv sga_clock_gate_formal.sv " + files + " sweep_order_check.sv --top sweep_order_check" + options)
--pycode-end--
prep -flatten
tied: cutpoint w:u_mutant.match w:u_mutant.append0 w:u_mutant.prepend0 w:u_mutant.append1 w:u_mutant.prepend1

[files]
queue: queue_mutant_miter.sv
queue: sga_clock_gate_formal.sv
queue: sga_coalesce_queue.sv sga_coalesce_queue_original.sv
queue: sga_coalesce_queue_mutant.sv sga_coalesce_queue_22.sv
slave: slave_mutant_miter.sv
slave: sga_sync.sv sga_sync_original.sv
slave: sga_ahb_slave.sv sga_ahb_slave_original.sv
m28: sga_ahb_slave_mutant.sv sga_ahb_slave_28.sv
m28_free_bus: sga_ahb_slave_mutant.sv sga_ahb_slave_28.sv
m30: sga_ahb_slave_mutant.sv sga_ahb_slave_30.sv
m26: sga_ahb_slave_mutant.sv sga_ahb_slave_26.sv
m30_visible: sga_ahb_slave_mutant.sv sga_ahb_slave_30_visible.sv
decode: sga_clock_gate_formal.sv
sweep: sweep_order_check.sv
sweep: sga_clock_gate_formal.sv
sweep: benguela_sga.sv benguela_sga_original.sv
sweep: sga_ahb_slave.sv sga_ahb_slave_original.sv
sweep: sga_burst_fifo.sv sga_burst_fifo_original.sv
sweep: sga_clock_gen.sv sga_clock_gen_original.sv
sweep: sga_clock_mux.sv sga_clock_mux_original.sv
sweep: sga_coalesce_queue.sv sga_coalesce_queue_original.sv
sweep: sga_histogram.sv sga_histogram_original.sv
sweep: sga_ingress.sv sga_ingress_original.sv
sweep: sga_range_engine.sv sga_range_engine_original.sv
sweep: sga_reset_sync.sv sga_reset_sync_original.sv
sweep: sga_sram_256x32.sv sga_sram_256x32_original.sv
sweep: sga_sram_512x32.sv sga_sram_512x32_original.sv
counters: sga_stats.sv sga_stats_original.sv
short: sga_stats.sv sga_stats_short.sv
sweep: sga_sync.sv sga_sync_original.sv
decode: sga_sram_512x32.sv sga_sram_512x32_original.sv
decode: sga_histogram.sv sga_histogram_original.sv
decode: sga_stats.sv sga_stats_original.sv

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
