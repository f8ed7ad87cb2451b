[tasks]
ring
m107 compare
m109 compare
visible

[options]
ring: mode prove
compare: mode prove
visible: mode bmc
visible: depth 12
timeout 900

[engines]
ring: abc pdr
compare: abc pdr
visible: smtbmc yices

[script]
ring: read_slang sga_clock_gate_formal.sv sga_coalesce_queue.sv sga_coalesce_queue_mutant.sv queue_mutant_miter.sv --top queue_mutant_miter -G RING_PROOF=1
compare: read_slang sga_clock_gate_formal.sv sga_coalesce_queue.sv sga_coalesce_queue_mutant.sv queue_mutant_miter.sv --top queue_mutant_miter
visible: read_slang sga_clock_gate_formal.sv sga_coalesce_queue.sv sga_coalesce_queue_mutant.sv queue_mutant_miter.sv --top queue_mutant_miter -G STATE_CHECKS=0
setundef -undriven -anyseq
prep -flatten -top queue_mutant_miter
ring: cutpoint u_original.create0 u_original.create1

[files]
sga_coalesce_queue.sv sga_coalesce_queue_original.sv
ring: sga_coalesce_queue_mutant.sv sga_coalesce_queue_107.sv
m107: sga_coalesce_queue_mutant.sv sga_coalesce_queue_107.sv
m109: sga_coalesce_queue_mutant.sv sga_coalesce_queue_109.sv
visible: sga_coalesce_queue_mutant.sv sga_coalesce_queue_visible.sv
queue_mutant_miter.sv
sga_clock_gate_formal.sv
