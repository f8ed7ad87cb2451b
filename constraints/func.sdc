# core clock
create_clock -name clk_core -period 10.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.3 [get_clocks clk_core]

# divided clocks
set bank_mux [get_cells -filter "ref_name == sky130_fd_sc_hd__mux2_4" *u_bank_mux.*]
set bank_root [get_pins -of_objects $bank_mux -filter "direction == output"]
# defined on the bypass mux, the root of the bank tree, and not on the divider
# flop, so that the tree builder sees one clock per root
create_generated_clock -name clk_bank -source [get_ports clk_core] -master_clock clk_core \
    -divide_by 2 $bank_root
set_clock_uncertainty -setup 0.6 [get_clocks clk_bank]

set stat_mux [get_cells -filter "ref_name == sky130_fd_sc_hd__mux2_4" *u_stat_mux.*]
set stat_root [get_pins -of_objects $stat_mux -filter "direction == output"]
# defined on its bypass mux as clk_bank is. the statistics flop toggles only
# where the bank flop rises, so clk_stat rises with clk_bank and clk_core.
create_generated_clock -name clk_stat -source [get_ports clk_core] -master_clock clk_core \
    -divide_by 4 $stat_root
set_clock_uncertainty -setup 1.2 [get_clocks clk_stat]

# fabric clock
create_clock -name hclk -period 25.0 [get_ports hclk]
set_clock_uncertainty -setup 0.75 [get_clocks hclk]

set_clock_uncertainty -hold 0.05 [all_clocks]

# functional mode
# test_mode low selects the dividers at the bypass muxes and the synchronized
# resets, and scan_en low keeps the scan flops on their functional data
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM macros have a typical view only, so their delays take 10% either way
set sram_cells [get_lib_cells */sky130_sram_*]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# boundary
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set hclk_outside [at_mean_arrival hclk]

# descriptor lanes
set desc_inputs [get_ports {desc0_valid desc0_data* desc1_valid desc1_data*}]
set_input_delay {*}$core_outside -max 6.5 $desc_inputs
set_input_delay {*}$core_outside -min 0.8 $desc_inputs

set desc_outputs [get_ports {desc0_ready desc1_ready}]
set_output_delay {*}$core_outside -max 6.5 $desc_outputs
set_output_delay {*}$core_outside -min 0.0 $desc_outputs

# AHB-Lite
# hresetn is timed here too, as recovery and removal at the slave's registers
set ahb_inputs [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set_input_delay {*}$hclk_outside -max 11.0 $ahb_inputs
set_input_delay {*}$hclk_outside -min 0.0 $ahb_inputs

set ahb_outputs [get_ports {hrdata* hreadyout hresp}]
set_output_delay {*}$hclk_outside -max 11.0 $ahb_outputs
set_output_delay {*}$hclk_outside -min 0.0 $ahb_outputs

# test ports, chain 7 on hclk
set test_core_inputs [get_ports {test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_outside -max 4.0 $test_core_inputs
set_input_delay {*}$core_outside -min 0.0 $test_core_inputs

set test_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_outside -max 4.0 $test_core_outputs
set_output_delay {*}$core_outside -min 0.0 $test_core_outputs

set_input_delay {*}$hclk_outside -max 10.0 [get_ports {scan_in[7]}]
set_input_delay {*}$hclk_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$hclk_outside -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$hclk_outside -min 0.0 [get_ports {scan_out[7]}]

# reset
# rst_n is asynchronous and reaches only the four reset synchronizers, which
# clear from it directly. it is bounded to 10 ns, a quarter of its shortest pulse, in
# place of an input delay, and has no hold check.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# hclk to clk_stat handshake
# the two clocks are asynchronous and meet only at the request and
# acknowledge synchronizers and at the address, data and read data that stay
# stable while the request is up. the bound of one hclk period settles each
# word long before the far side reads it, two synchronizer stages later.
set_max_delay 25.0 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_stat]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_stat]
set_max_delay 25.0 -ignore_clock_latency -from [get_clocks clk_stat] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk_stat] -to [get_clocks hclk]

# design rules
# the SRAM Liberty asks for 0.04 ns at its address and mask pins, which no
# cell can drive, so those pins are held to this limit instead
set_max_transition 1.0 [current_design]
