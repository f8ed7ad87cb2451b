source [file join [file dirname [info script]] settings.tcl]
set results $::env(RESULTS_DIR)

foreach lib [concat $::env(CELL_LIB) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(STAGE_INPUT)
read_sdc $::env(SDC_FILE)
source $SET_RC_TCL
set_dont_use $DONT_USE_CELLS
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER $ROUTING_LAYER_ADJUSTMENT

# ties, one per load
foreach tie {sky130_fd_sc_hd__conb_1/HI sky130_fd_sc_hd__conb_1/LO} {
  repair_tie_fanout $tie
}

# pins against a first placement
global_placement -skip_io -density $PLACE_DENSITY
source [file join [file dirname [info script]] pins.tcl]

# global placement
set options [list -density $PLACE_DENSITY -pad_left $CELL_PAD_IN_SITES_GLOBAL_PLACEMENT -pad_right $CELL_PAD_IN_SITES_GLOBAL_PLACEMENT]
if {$GPL_TIMING_DRIVEN} {
  lappend options -timing_driven
}
if {$GPL_ROUTABILITY_DRIVEN} {
  lappend options -routability_driven
}
global_placement {*}$options {*}$GLOBAL_PLACEMENT_ARGS

# scan chains by location
source [file join [file dirname [info script]] scan_stitch.tcl]

# electrical repair
estimate_parasitics -placement
buffer_ports
repair_design

# setup repair with ideal clocks, so that the tree starts from met paths
estimate_parasitics -placement
repair_timing -setup -max_utilization 80

# legal placement
# a tie cell that abuts some cells breaks the poly rule npc.2, so it keeps a site free on each side
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_placement_padding -global -left $CELL_PAD_IN_SITES_DETAIL_PLACEMENT -right $CELL_PAD_IN_SITES_DETAIL_PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 1 -digits 3
report_worst_slack -max -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $results/$::env(DESIGN).odb
write_def $results/$::env(DESIGN).def

