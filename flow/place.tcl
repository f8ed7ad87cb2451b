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
# The rows between the edge macro rows and the core edge, and those of the south entry, are kept for
# the pin cells and the clock generator below and for the clock trunks, so they are blocked while the
# logic is placed.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macro_low 1e12
set macro_high -1e12
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set macro_low [expr {min($macro_low, [$box yMin])}]
    set macro_high [expr {max($macro_high, [$box yMax])}]
  }
}
set south_top -1e12
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMin] == $macro_low} {
    set south_top [expr {max($south_top, [[$inst getBBox] yMax])}]
  }
}
set strip_blockages {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $macro_low || [$box yMin] >= $macro_high || [$box yMax] <= $south_top} {
    lappend strip_blockages [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# west zone fill
# The statistics unit stands beside its macros at the west end of the middle row, so it spreads into
# the west zone behind the descriptor pins and took that zone to 79.6% at placement, over the 78% that
# routes. A density cap over the zone keeps room for ingress there without fencing the zone off.
setting WEST_ZONE_DENSITY 0.75
set south_top_row -1e12
set north_bottom_row 1e12
set zone_east 1e12
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] == $macro_low} {
    set south_top_row [expr {max($south_top_row, [$box yMax])}]
  } elseif {[$box yMax] == $macro_high} {
    set north_bottom_row [expr {min($north_bottom_row, [$box yMin])}]
  } else {
    set zone_east [expr {min($zone_east, [$box xMin])}]
  }
}
set core [$block getCoreArea]
set west_cap [create_blockage -region [list [expr {double([$core xMin]) / $dbu}] [expr {double($south_top_row) / $dbu}] \
  [expr {double($zone_east) / $dbu}] [expr {double($north_bottom_row) / $dbu}]] -max_density [expr {100 * $WEST_ZONE_DENSITY}]]

# east end fill
# The ends east of the middle row's second and third macros reached 78.4% at placement with release
# 2.0's netlist, over the floorplan check's 78%, and get a cap of the same kind. The cap scales the
# placement density inside it. A cap of 0.94 took the ends to 75% and moved the rest into the bands,
# whose queue areas already hold the overflow, and a cap over the south end alone moved its cells to the
# north end, so both ends get a light one.
setting EAST_END_DENSITY 0.97
set middle_row {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [$box yMin] != $macro_low && [$box yMax] != $macro_high} {
    lappend middle_row [list [$box xMin] [$box xMax]]
  }
}
set middle_row [lsort -integer -index 0 $middle_row]
set east [expr {([lindex $middle_row 1 1] + [lindex $middle_row 2 0]) / 2}]
set east_cap [create_blockage -region [list [expr {double($east) / $dbu}] [expr {double($south_top_row) / $dbu}] \
  [expr {double([$core xMax]) / $dbu}] [expr {double($north_bottom_row) / $dbu}]] -max_density [expr {100 * $EAST_END_DENSITY}]]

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
odb::dbBlockage_destroy $west_cap
odb::dbBlockage_destroy $east_cap

# scan chains by location
source [file join [file dirname [info script]] scan_stitch.tcl]

# spare cells for metal-only fixes
source [file join [file dirname [info script]] spares.tcl]

# pin cells
# Each macro input on the side away from the macro's own logic, the core-edge side of an edge-row macro
# and the read side of a middle-row macro, gets its tie cell or a buffer with a large input gate beside
# the pin, so that the long wire around the macro ends on that gate.
setting PIN_BUFFER sky130_fd_sc_hd__buf_8
foreach blockage $strip_blockages {
  odb::dbBlockage_destroy $blockage
}
# clock generator
# The divider, its reset synchronizer, the bypass muxes and the delay cells move into the south strip at
# the clk_core pin, with the gates that feed the divider flops, so that the three trees start beside it.
set clock_pin [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set clock_x [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2}]
set strip_y 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $macro_low} {
    set strip_y [expr {max($strip_y, [$box yMin])}]
  }
}
set generator [get_cells -filter "ref_name =~ sky130_fd_sc_hd__clkdlybuf4s25_1 || ref_name =~ sky130_fd_sc_hd__mux2_4" u_clock_gen.*]
set generator [concat $generator [get_cells {u_clock_gen.*_q* u_clock_gen.u_reset_divider.*}]]
set names [lmap cell $generator {get_full_name $cell}]
foreach flop [get_cells -filter "is_sequential" $generator] {
  foreach driver [get_cells -quiet -of_objects [get_nets -of_objects [get_pins [get_full_name $flop]/D]]] {
    if {![get_property $driver is_sequential] && [get_full_name $driver] ni $names} {
      lappend generator $driver
      lappend names [get_full_name $driver]
    }
  }
}
set offset 0
foreach cell $generator {
  set inst [$block findInst [get_full_name $cell]]
  $inst setLocation [expr {$clock_x + $offset}] $strip_y
  set offset [expr {$offset > 0 ? -$offset : 6 * $dbu - $offset}]
}
# Each divider flop abuts its mux, since its wire to the mux slows the edge that starts the tree.
foreach tree {bank stat} {
  set mux [$block findInst [get_full_name [get_cells -filter "ref_name == sky130_fd_sc_hd__mux2_4" u_clock_gen.u_${tree}_mux.*]]]
  set flop [$block findInst [get_full_name [get_cells -filter "is_sequential" u_clock_gen.${tree}_q*]]]
  lassign [$mux getLocation] x y
  $flop setLocation [expr {$x + [[$mux getMaster] getWidth]}] $y
}
puts "clock generator: [llength $generator] cells at the clk_core pin"

set pin_buffers {}
set pin_ties 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set middle [expr {([$box yMin] + [$box yMax]) / 2}]
  set read_sum 0.0
  set read_count 0
  foreach iterm [$inst getITerms] {
    if {[string match dout1* [[$iterm getMTerm] getName]]} {
      set pin [$iterm getBBox]
      set read_sum [expr {$read_sum + ([$pin yMin] + [$pin yMax]) / 2.0}]
      incr read_count
    }
  }
  set south [expr {$read_sum / $read_count < $middle}]
  if {[$box yMin] == $macro_low || [$box yMax] == $macro_high} {
    set south [expr {[$box yMin] == $macro_low}]
  }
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
    set y [expr {double($south ? [$box yMin] - 13 * $dbu : [$box yMax] + 13 * $dbu) / $dbu}]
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
# The scan enable tree is built here by repair, which buffers for slew and load alone and once left
# one of its nets with 85 loads. The limit that the floorplan check holds the tree to is set for the
# design, where before the tree only the ideal clock nets, which repair leaves alone, exceed it.
setting SCAN_ENABLE_FANOUT 64
set_max_fanout $SCAN_ENABLE_FANOUT [current_design]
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

