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

# room beside the spares
# A metal fix needs free tracks where its spares stand. The highest usage of any layer in the gcells
# under each spare group is reported, against the capacity that the layer adjustment leaves.
set block [ord::get_db_block]
set spare_boxes [dict create]
foreach inst [$block getInsts] {
  if {[regexp "^${SPARE_PREFIX}(g\\d+)_" [$inst getName] - group]} {
    set box [$inst getBBox]
    if {[dict exists $spare_boxes $group]} {
      lassign [dict get $spare_boxes $group] x0 y0 x1 y1
      dict set spare_boxes $group [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    } else {
      dict set spare_boxes $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
if {![dict size $spare_boxes]} {
  puts stderr "spare room: no spare group in the layout"
  exit 1
}
set tech [ord::get_db_tech]
set levels [list [[$tech findLayer $MIN_ROUTING_LAYER] getRoutingLevel] [[$tech findLayer $MAX_ROUTING_LAYER] getRoutingLevel]]

proc gcell_span {edges low high} {
  set first 0
  set last 0
  for {set index 0} {$index < [llength $edges]} {incr index} {
    if {[lindex $edges $index] <= $low} {
      set first $index
    }
    if {[lindex $edges $index] < $high} {
      set last $index
    }
  }
  return [list $first $last]
}
set grid [$block getGCellGrid]
set xs [$grid getGridX]
set ys [$grid getGridY]
set spare_gcells [dict create]
dict for {group box} $spare_boxes {
  lassign $box x0 y0 x1 y1
  lassign [gcell_span $xs $x0 $x1] column_first column_last
  lassign [gcell_span $ys $y0 $y1] row_first row_last
  dict set spare_gcells $group [list $column_first $column_last $row_first $row_last]
}
set room [open $results/reports/spare_room.rpt w]
puts $room [format "%-6s %8s %6s %s" group usage layer gcell]
set highest {0 "" "" ""}
set full 0
dict for {group span} $spare_gcells {
  lassign $span column_first column_last row_first row_last
  set worst {0 "" ""}
  for {set level [lindex $levels 0]} {$level <= [lindex $levels 1]} {incr level} {
    set layer [$tech findRoutingLayer $level]
    for {set column $column_first} {$column <= $column_last} {incr column} {
      for {set row $row_first} {$row <= $row_last} {incr row} {
        set capacity [$grid getCapacity $layer $column $row]
        if {$capacity > 0} {
          set usage [expr {100.0 * [$grid getUsage $layer $column $row] / $capacity}]
          if {$usage > [lindex $worst 0]} {
            set worst [list $usage [$layer getName] "$column,$row"]
          }
        }
      }
    }
  }
  puts $room [format "%-6s %7.1f%% %6s %s" $group {*}$worst]
  if {[lindex $worst 0] >= 100} {
    incr full
  }
  if {[lindex $worst 0] > [lindex $highest 0]} {
    set highest [list {*}$worst $group]
  }
}
close $room
puts [format "spare room: %d groups, %d of them in a gcell at 100%% or more, highest gcell usage %.1f%% on %s at gcell %s, group %s" [dict size $spare_boxes] $full {*}$highest]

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
