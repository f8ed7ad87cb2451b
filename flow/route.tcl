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
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# spare tie nets alone
# A metal fix must reach the li1 pins of its spare cells through met1, so the base keeps met1 and met2
# over the spare cells free under a blockage that is lifted before the stage ends. The tie nets reach
# those pins first: they are routed alone, low and short, while every other net is set aside as special.
setting SPARE_TIE_TOP_LAYER met2
set tie_nets [dict create]
foreach inst [$block getInsts] {
  if {[string match ${SPARE_PREFIX}* [$inst getName]] && [[$inst getMaster] getName] eq $SPARE_TIE} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        dict set tie_nets [[$iterm getNet] getName] [$iterm getNet]
      }
    }
  }
}
if {![dict size $tie_nets]} {
  puts stderr "spare ties: no tie net in the layout"
  exit 1
}
set aside {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && ![dict exists $tie_nets [$net getName]]} {
    $net setSpecial
    lappend aside $net
  }
}
set_routing_layers -signal $MIN_ROUTING_LAYER-$SPARE_TIE_TOP_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
global_route -verbose
detailed_route -output_drc $results/reports/drc_ties.rpt -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $SPARE_TIE_TOP_LAYER -verbose 1
foreach net $aside {
  $net clearSpecial
}
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER

# ties held as special wiring
# Each tie net takes a special copy of its wiring, which the routers keep out of and never move, and
# its own wiring is detached until it is spliced back. A rectangle whose sides are both odd grows by
# one manufacturing grid step, since the database keeps a special rectangle as a centre line.
set met1 [$tech findLayer met1]
set held [dict create]

proc hold_nets {nets} {
  global held tech
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  set boxes {}
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      error "held wiring: $name is not routed"
    }
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x0 y0 x1 y1
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        odb::dbSBox_create $special $via $x $y NONE
        lappend boxes [list $x0 $y0 $x1 $y1]
      } else {
        if {($x1 - $x0) % 2 && ($y1 - $y0) % 2} {
          incr x1 [$tech getManufacturingGrid]
        }
        odb::dbSBox_create $special [$shape getTechLayer] $x0 $y0 $x1 $y1 NONE
        lappend boxes [list $x0 $y0 $x1 $y1]
      }
    }
    $wire detach
    dict set held $name $wire
    $net setSpecial
  }
  return $boxes
}

proc splice_nets {names} {
  global held block
  foreach name $names {
    set net [$block findNet $name]
    foreach special [$net getSWires] {
      odb::dbSWire_destroy $special
    }
    $net clearSpecial
    [dict get $held $name] attach $net
    dict unset held $name
  }
}

proc splice_ties {} {
  splice_nets [dict keys $::held]
}

set tie_boxes [hold_nets $tie_nets]

# clock trunks alone
# The trunk nets, from the root muxes through the repeaters and nodes to the pads and taps, are routed
# next, alone, and held like the ties. Routed among the other nets, trunks that pass the macro rows
# through the gaps beside the clk_core pin went round them: on release 2.1's first placement a queue
# gate's branch of 1,577 um was routed in 2,706 um and ended 0.6 ns late, and a tap fed over the
# middle macro row took 2,457 um for 700. Their cells are fixed, so that the held wiring stays on
# their pins.
setting TRUNKS_FIRST 1
set trunk_nets [dict create]
if {$TRUNKS_FIRST} {
  foreach inst [$block getInsts] {
    if {![string match ctrunk_* [$inst getName]] && ![string match u_clock_gen.u_*_mux.* [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        dict set trunk_nets [[$iterm getNet] getName] [$iterm getNet]
      }
    }
  }
  set aside {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && ![dict exists $trunk_nets [$net getName]]} {
      $net setSpecial
      lappend aside $net
    }
  }
  global_route -verbose
  detailed_route -output_drc $results/reports/drc_trunks.rpt -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER -verbose 1
  foreach net $aside {
    $net clearSpecial
  }
  set violations [llength [lsearch -all [split [read [set file [open $results/reports/drc_trunks.rpt]]][close $file] \n] "violation type:*"]]
  if {$violations} {
    error "clock trunks: $violations router violations after routing them alone"
  }
  foreach name [dict keys $trunk_nets] {
    foreach iterm [[dict get $trunk_nets $name] getITerms] {
      [$iterm getInst] setPlacementStatus FIRM
    }
  }
  hold_nets $trunk_nets
  puts "clock trunks: [dict size $trunk_nets] nets routed first and held"
}

# met1 and met2 blockage over the spare cells
# Each row of a group is blocked from its first spare cell to its last and between its supply rails,
# less the tie wiring, the met1 pins of the spares (RESET_B of the flop) and any other cell with signal
# pins, each with a margin of wide-metal spacing, so that the held ties raise no violation and other
# pins keep their access. A blockage up to the row edge shut in the input of a hold buffer above it.
# With met1 alone kept free, a trial fix of every cell kind at the fullest group (g028) was left with
# 23 shorts and spacing faults against the base's met2 over the group, so met2 is kept free as well.
setting SPARE_BLOCKAGE_LAYERS {met1 met2}
setting SPARE_BLOCKAGE_MARGIN 0.3
set dbu [$block getDbUnitsPerMicron]
set margin [expr {round($SPARE_BLOCKAGE_MARGIN * $dbu)}]
set group_rows [dict create]
set rail 0
set pin_boxes {}
foreach inst [$block getInsts] {
  if {[regexp "^${SPARE_PREFIX}(g\\d+)_" [$inst getName] - group]} {
    set box [$inst getBBox]
    set key [list $group [$box yMin] [$box yMax]]
    if {[dict exists $group_rows $key]} {
      lassign [dict get $group_rows $key] x0 x1
      dict set group_rows $key [list [expr {min($x0, [$box xMin])}] [expr {max($x1, [$box xMax])}]]
    } else {
      dict set group_rows $key [list [$box xMin] [$box xMax]]
    }
    set master [$inst getMaster]
    foreach mterm [$master getMTerms] {
      foreach pin [$mterm getMPins] {
        foreach shape [$pin getGeometry] {
          if {[$shape getTechLayer] ne $met1} {
            continue
          }
          if {[$mterm getSigType] in {POWER GROUND}} {
            set rail [expr {max($rail, min([$shape yMax], [$master getHeight] - [$shape yMin]))}]
          } else {
            set pin_box [[$inst findITerm [$mterm getName]] getBBox]
            lappend pin_boxes [list [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]]
          }
        }
      }
    }
  }
}

# cells of other kinds in the rows of the groups, by row: {x0 x1 has_signal_pins}
proc row_neighbours {} {
  global block group_rows SPARE_PREFIX
  set rows_at [dict create]
  dict for {key span} $group_rows {
    dict lappend rows_at [lindex $key 1] $key
  }
  set neighbours [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {![dict exists $rows_at [$box yMin]] || [string match ${SPARE_PREFIX}* [$inst getName]]} {
      continue
    }
    foreach key [dict get $rows_at [$box yMin]] {
      lassign [dict get $group_rows $key] x0 x1
      if {[$box xMax] > $x0 && [$box xMin] < $x1} {
        set signal 0
        foreach mterm [[$inst getMaster] getMTerms] {
          if {[$mterm getSigType] ni {POWER GROUND}} {
            set signal 1
          }
        }
        dict lappend neighbours $key [list [$box xMin] [$box xMax] $signal]
      }
    }
  }
  return $neighbours
}

proc free_pieces {x0 y0 x1 y1 holes} {
  set ys [lsort -integer -unique [concat $y0 $y1 {*}[lmap hole $holes {lrange $hole 1 1}] {*}[lmap hole $holes {lrange $hole 3 3}]]]
  set pieces {}
  set open [dict create]
  foreach low [lrange $ys 0 end-1] high [lrange $ys 1 end] {
    set cover {}
    foreach hole $holes {
      if {[lindex $hole 1] <= $low && [lindex $hole 3] >= $high} {
        lappend cover [list [lindex $hole 0] [lindex $hole 2]]
      }
    }
    set free {}
    set cursor $x0
    foreach span [lsort -integer -index 0 $cover] {
      if {[lindex $span 0] > $cursor} {
        lappend free [list $cursor [lindex $span 0]]
      }
      set cursor [expr {max($cursor, [lindex $span 1])}]
    }
    if {$cursor < $x1} {
      lappend free [list $cursor $x1]
    }
    set next [dict create]
    foreach span $free {
      dict set next $span [expr {[dict exists $open $span] ? [dict get $open $span] : $low}]
    }
    dict for {span start} $open {
      if {![dict exists $next $span]} {
        lappend pieces [list [lindex $span 0] $start [lindex $span 1] $low]
      }
    }
    set open $next
  }
  dict for {span start} $open {
    lappend pieces [list [lindex $span 0] $start [lindex $span 1] $y1]
  }
  return $pieces
}

# the blockage about the tie wiring and the cells where they stand now
proc lay_blockage {} {
  global block tech group_rows tie_boxes pin_boxes margin rail blocked_area SPARE_BLOCKAGE_LAYERS
  set neighbours [row_neighbours]
  set blocked_area 0
  set blockages {}
  dict for {key span} $group_rows {
    lassign $key - y0 y1
    lassign $span x0 x1
    set y0 [expr {$y0 + $rail}]
    set y1 [expr {$y1 - $rail}]
    set holes {}
    foreach box [concat $tie_boxes $pin_boxes] {
      lassign $box a b c d
      if {$a - $margin < $x1 && $c + $margin > $x0 && $b - $margin < $y1 && $d + $margin > $y0} {
        lappend holes [list [expr {max($x0, $a - $margin)}] [expr {max($y0, $b - $margin)}] \
          [expr {min($x1, $c + $margin)}] [expr {min($y1, $d + $margin)}]]
      }
    }
    if {[dict exists $neighbours $key]} {
      foreach neighbour [dict get $neighbours $key] {
        lassign $neighbour a c signal
        if {$signal} {
          lappend holes [list [expr {max($x0, $a - $margin)}] $y0 [expr {min($x1, $c + $margin)}] $y1]
        }
      }
    }
    foreach piece [free_pieces $x0 $y0 $x1 $y1 $holes] {
      lassign $piece a b c d
      foreach layer $SPARE_BLOCKAGE_LAYERS {
        lappend blockages [odb::dbObstruction_create $block [$tech findLayer $layer] $a $b $c $d]
      }
      set blocked_area [expr {$blocked_area + double($c - $a) * ($d - $b)}]
    }
  }
  return $blockages
}

# The free sites between the spare cells of a row are closed to the cells that repair and the antenna
# cure add while the blockage stands, as the keep-outs at the row ends are.
set gaps {}
set neighbours [row_neighbours]
foreach inst [$block getInsts] {
  if {[regexp "^${SPARE_PREFIX}(g\\d+)_" [$inst getName] - group]} {
    set box [$inst getBBox]
    dict lappend neighbours [list $group [$box yMin] [$box yMax]] [list [$box xMin] [$box xMax] 1]
  }
}
dict for {key span} $group_rows {
  lassign $key - y0 y1
  set cursor [lindex $span 0]
  foreach taken [lsort -integer -index 0 [dict get $neighbours $key]] {
    if {[lindex $taken 0] > $cursor} {
      lappend gaps [odb::dbBlockage_create $block $cursor [expr {$y0 + 1}] [lindex $taken 0] [expr {$y1 - 1}]]
    }
    set cursor [expr {max($cursor, [lindex $taken 1])}]
  }
}

set blockages [lay_blockage]
puts [format "spare blockage: %d tie nets held, %d rectangles on %s over %d rows of spare groups, %.0f um2 a layer, %d gaps closed" \
  [dict size $held] [llength $blockages] [join $SPARE_BLOCKAGE_LAYERS " and "] [dict size $group_rows] [expr {$blocked_area / $dbu / $dbu}] [llength $gaps]]

# global route
# an overflow stops the stage here
global_route -congestion_iterations $GRT_CONGESTION_ITERATIONS -congestion_report_file $results/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
write_reports $results/reports/global_route

# room beside the spares
# A metal fix needs free tracks where its spares stand. The highest usage of any layer in the gcells
# under each spare group is reported, against the capacity that the layer adjustment leaves. The
# blocked layers are left out, since the blockage takes their capacity there until it is lifted.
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
    if {[$layer getName] in $SPARE_BLOCKAGE_LAYERS} {
      continue
    }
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
# Setup is repaired to a margin of 0.3 ns on the global routes, since the ECO stage only resizes. With
# no margin a descriptor input path of release 2.1's first placement left this stage at -0.27 ns and
# ended at -0.78 ns after the ECO rounds; with 0.3 ns the same tree ended at +0.29 ns.
setting ANTENNA_RATIO_MARGIN 30
setting SETUP_SLACK_MARGIN 0.3
setting HOLD_SLACK_MARGIN 0.15
setting SLEW_MARGIN 15
setting CAP_MARGIN 15
# The held trunks were checked for antennas when they were routed alone. The repair on the global
# routes must not hang cells on them, since their held wiring would not reach the new pins.
set trunk_pins [dict map {name net} $trunk_nets {llength [$net getITerms]}]
if {[dict size $trunk_nets]} {
  set_dont_touch [get_nets [dict keys $trunk_nets]]
}
repair_antennas $ANTENNA_DIODE -ratio_margin $ANTENNA_RATIO_MARGIN
dict for {name net} $trunk_nets {
  if {[llength [$net getITerms]] != [dict get $trunk_pins $name]} {
    error "clock trunks: the antenna repair changed the pins of $name"
  }
}
global_route -start_incremental
repair_design -slew_margin $SLEW_MARGIN -cap_margin $CAP_MARGIN
repair_timing -setup -setup_margin $SETUP_SLACK_MARGIN
repair_timing -hold -hold_margin $HOLD_SLACK_MARGIN
detailed_placement
global_route -end_incremental

# The placement check reads the held ties as special wiring that shuts the spare pins off, so it runs
# with the ties spliced back and the blockage lifted for a moment.
foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}
splice_ties
check_placement -verbose
set tie_boxes [hold_nets $tie_nets]
hold_nets $trunk_nets
set blockages [lay_blockage]
estimate_parasitics -global_routing
write_reports $results/reports/repaired

# detailed route
detailed_route -output_drc $results/reports/drc.rpt -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER -verbose 1
set antennas [check_antennas -report_file $results/reports/antenna.rpt]
puts "antenna violations: $antennas"

# trunks spliced back
# The trunks take back their own wiring before the antenna repair by sign-off's rules, which can
# hang diodes or buffers on any net and routes them again.
if {[dict size $trunk_nets]} {
  splice_nets [dict keys $trunk_nets]
  unset_dont_touch [get_nets [dict keys $trunk_nets]]
}

# antennas by sign-off's rules
set antenna_prefix ""
source [file join [file dirname [info script]] common_antenna.tcl]

# blockage lifted, ties spliced back
# The ties take back their own wiring as ordinary routed nets, and the whole layout is checked again
# without the blockage.
foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}
foreach gap $gaps {
  odb::dbBlockage_destroy $gap
}
splice_ties
detailed_route -check_only -output_drc $results/reports/drc.rpt
set violations [llength [lsearch -all [split [read [set file [open $results/reports/drc.rpt]]][close $file] \n] "violation type:*"]]
set faults [check_wiring]
puts "spare blockage lifted: [dict size $tie_nets] tie nets spliced back, $violations router violations, $faults wiring faults"
if {$violations || $faults} {
  error "spare blockage lifted: $violations router violations and $faults wiring faults"
}
check_placement -verbose

write_db $results/$::env(DESIGN).odb
write_def $results/$::env(DESIGN).def
