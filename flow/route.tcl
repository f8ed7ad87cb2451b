source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] timing.tcl]
set results $::env(RESULTS_DIR)
file mkdir $results/reports

set ::clock_tree_built 1
load_design $::env(STAGE_INPUT)
source $SET_RC_TCL
set_dont_use $DONT_USE_CELLS
foreach mode [dict keys $sdc_files] {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode func
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER $ROUTING_LAYER_ADJUSTMENT
set_placement_padding -masters $PADDED_MASTERS -left 1 -right 1

# global route
# an overflow stops the stage here
global_route -congestion_iterations $GRT_CONGESTION_ITERATIONS -congestion_report_file $results/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
write_reports $results/reports/global_route

# antennas and timing on the global routes
setting ANTENNA_RATIO_MARGIN 30
setting SETUP_SLACK_MARGIN 0.0
setting HOLD_SLACK_MARGIN 0.15
setting SLEW_MARGIN 15
setting CAP_MARGIN 15
repair_antennas $ANTENNA_DIODE -ratio_margin $ANTENNA_RATIO_MARGIN
global_route -start_incremental
repair_design -slew_margin $SLEW_MARGIN -cap_margin $CAP_MARGIN
repair_timing -setup -setup_margin $SETUP_SLACK_MARGIN
repair_timing -hold -hold_margin $HOLD_SLACK_MARGIN
detailed_placement
global_route -end_incremental
check_placement -verbose
estimate_parasitics -global_routing
write_reports $results/reports/repaired

# detailed route
detailed_route -output_drc $results/reports/drc.rpt -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER -verbose 1
set antennas [check_antennas -report_file $results/reports/antenna.rpt]
puts "antenna violations: $antennas"

# antennas by sign-off's rules
set antenna_prefix ""
source [file join [file dirname [info script]] common_antenna.tcl]
check_placement -verbose

write_db $results/$::env(DESIGN).odb
write_def $results/$::env(DESIGN).def
