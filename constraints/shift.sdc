# clocks
# the bypass muxes pass the delayed clk_core to the bank and statistics trees,
# so there are no generated clocks in this mode
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name hclk -period 40.0 [get_ports hclk]
set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# scan shift mode
# test_mode high bypasses the dividers and the reset synchronizers, and
# scan_en high puts every scan flop on its chain
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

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

# core side
set core_inputs [get_ports {desc0_valid desc0_data* desc1_valid desc1_data* test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_outside -max 16.0 $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs

set core_outputs [get_ports {desc0_ready desc1_ready scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_outside -max 16.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# reset
# test_mode passes rst_n around the reset synchronizers to every core, bank and
# statistics register, and also to the divider flops at the clock root. rst_n
# stays asynchronous as in func, is held inactive while the chains shift, and
# is bounded to one shift period in place of an input delay, with no hold check.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# fabric side, chain 7
set hclk_inputs [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready scan_in[7]}]
set_input_delay {*}$hclk_outside -max 16.0 $hclk_inputs
set_input_delay {*}$hclk_outside -min 0.0 $hclk_inputs

set hclk_outputs [get_ports {hrdata* hreadyout hresp scan_out[7]}]
set_output_delay {*}$hclk_outside -max 16.0 $hclk_outputs
set_output_delay {*}$hclk_outside -min 0.0 $hclk_outputs

# hclk to clk_core handshake
# the statistics side of the handshake runs on clk_core here. the crossing
# keeps its functional bound of 25 ns, and its synchronizers need no hold check.
set_max_delay 25.0 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]
set_max_delay 25.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]

# design rules
# the SRAM Liberty asks for 0.04 ns at its address and mask pins, which no
# cell can drive, so those pins are held to this limit instead
set_max_transition 1.0 [current_design]
