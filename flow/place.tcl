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

# pin strips
# The rows between the edge macro rows and the core edge are kept for the pin cells below, so they
# are blocked while the logic is placed.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set edge_macros {}
set macro_low 1e12
set macro_high -1e12
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set macro_low [expr {min($macro_low, [$box yMin])}]
    set macro_high [expr {max($macro_high, [$box yMax])}]
  }
}
set strip_blockages {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $macro_low || [$box yMin] >= $macro_high} {
    lappend strip_blockages [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && ([$box yMin] == $macro_low || [$box yMax] == $macro_high)} {
    lappend edge_macros $inst
  }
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

# pin cells
# Each input of an edge macro on its core-edge side gets its tie cell or a buffer with a large input
# gate in the strip beside the pin, so that the long wire around the macro ends on that gate.
setting PIN_BUFFER sky130_fd_sc_hd__buf_8
foreach blockage $strip_blockages {
  odb::dbBlockage_destroy $blockage
}
set pin_buffers {}
set pin_ties 0
foreach inst $edge_macros {
  set box [$inst getBBox]
  set middle [expr {([$box yMin] + [$box yMax]) / 2}]
  set south [expr {[$box yMin] == $macro_low}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] eq "CLOCK" || [string match clk* [[$iterm getMTerm] getName]]} {
      continue
    }
    set pin [$iterm getBBox]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    if {$south != ($y < $middle)} {
      continue
    }
    set x [expr {double([$pin xMin] + [$pin xMax]) / 2 / $dbu}]
    set y [expr {double($south ? [$box yMin] - 20 * $dbu : [$box yMax] + 20 * $dbu) / $dbu}]
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver ne "" && [[$driver getMaster] getName] eq "sky130_fd_sc_hd__conb_1" && [llength [$net getITerms]] == 2} {
      $driver setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      incr pin_ties
      continue
    }
    set name [$inst getName]/[[$iterm getMTerm] getName]
    lappend pin_buffers [insert_buffer -buffer_cell $PIN_BUFFER -load_pins [get_pins $name] -location [list $x $y]]
  }
}
set_dont_touch $pin_buffers
puts "pin cells: [llength $pin_buffers] buffers, $pin_ties tie cells moved"

# electrical repair
estimate_parasitics -placement
buffer_ports
repair_design

# setup repair with ideal clocks, so that the tree starts from met paths
estimate_parasitics -placement
repair_timing -setup -max_utilization 80

# legal placement
set_placement_padding -global -left $CELL_PAD_IN_SITES_DETAIL_PLACEMENT -right $CELL_PAD_IN_SITES_DETAIL_PLACEMENT
set_placement_padding -masters $PADDED_MASTERS -left 1 -right 1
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

