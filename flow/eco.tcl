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

# port buffers
# Timing repair can take away the buffer that placement put at an input pin, and the port then drives
# its wire into the logic itself: haddr[7] and haddr[9] ran about 800 um from their pins on the
# release 1.2 layout, and the block's Liberty view read their arcs up to 0.044 ns away from the routed
# netlist. Each such input gets a buffer beside its pin, which takes every load of the port, diodes
# included, and the nets are routed again. Clock and test inputs keep their trees.
setting ECO_PORT_BUFFER sky130_fd_sc_hd__buf_4
setting ECO_PORT_REACH 60
set dbu [$block getDbUnitsPerMicron]
set port_nets {}
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] 1
}
global_route -start_incremental
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [regexp {^(scan_|test_mode)} [$bterm getName]]} {
    continue
  }
  set pin [$bterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set loads {}
  set reach 0
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] - ix iy
    set reach [expr {max($reach, abs($ix - $x) + abs($iy - $y))}]
    lappend loads [get_pins [string map {[ \\[ ] \\]} [string map {\\ ""} [[$iterm getInst] getName]]]/[[$iterm getMTerm] getName]]
  }
  if {$reach <= $ECO_PORT_REACH * $dbu} {
    continue
  }
  set name port_buffer_[llength $port_nets]
  set buffer [insert_buffer -buffer_cell $ECO_PORT_BUFFER -load_pins $loads \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $name -net_name ${name}_net]
  lappend port_nets $net [[[$block findInst [get_full_name $buffer]] findITerm X] getNet]
  puts [format "port buffer: %s, loads %.0f um from the pin" [$bterm getName] [expr {double($reach) / $dbu}]]
}
if {[llength $port_nets]} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $masters [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach net $port_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental
if {[llength $port_nets]} {
  detailed_route -output_drc $results/reports/drc_ports.rpt -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER -verbose 1
}
puts "port buffers: [expr {[llength $port_nets] / 2}]"

# extracted parasitics, as the final stage takes them
set text [read [set file [open $::env(TECH_LEF)]]][close $file]
foreach {- layer ohms} [regexp -all -inline {LAYER (\w+)\s+TYPE CUT ;.*?RESISTANCE ([\d.]+) ;.*?END \1} $text] {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
proc extract {results} {
  foreach {corner rc} {ss_100C_1v60 max ff_n40C_1v95 min} {
    extract_parasitics -ext_model_file $::env(RC_RULES_DIR)/rules.openrcx.sky130A.$rc.calibre
    write_spef $results/eco.$corner.spef
  }
  foreach mode [dict keys $::sdc_files] {
    read_spef -corner ${mode}_slow $results/eco.ss_100C_1v60.spef
    read_spef -corner ${mode}_fast $results/eco.ff_n40C_1v95.spef
  }
}
extract $results
write_reports $results/reports/before

# violations over every scene
proc violations {} {
  set count 0
  foreach scene [get_scenes *] {
    foreach side {max min} {
      if {[sta::worst_slack_scene $scene $side] < 0} {
        incr count
      }
    }
  }
  return [expr {$count + [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

# checks short of their margins: worst slacks by scene, slews near their limit, broken loads
proc shortfalls {} {
  set count 0
  foreach scene [get_scenes *] {
    if {[sta::worst_slack_scene $scene max] < 1e-9 * $::ECO_SETUP_MARGIN} {
      incr count
    }
    if {[sta::worst_slack_scene $scene min] < 1e-9 * $::ECO_HOLD_MARGIN} {
      incr count
    }
  }
  return [expr {$count + [slew_short] + [sta::max_capacitance_violation_count]}]
}

proc below_margin {} {
  return [expr {[shortfalls] > 0}]
}

# Slews within ECO_SLEW_MARGIN percent of their limit are repaired too, since sign-off's extraction
# read a 1.5 mm SRAM data input 5% slower than the flow's.
proc slew_short {} {
  return [expr {[sta::max_slew_check_slack] < $::ECO_SLEW_MARGIN / 100.0 * [sta::max_slew_check_limit]}]
}

# one round of repair on the extracted layout
# Cells that exist now stay locked while the new and resized ones are legalized, so that only those
# move, and the nets on their pins are routed again.
proc eco_round {pass} {
  global results block MIN_ROUTING_LAYER MAX_ROUTING_LAYER ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_SLEW_MARGIN
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  # Setup is mended by sizing and pin swaps alone, and slew and load only where a limit is broken,
  # because a new buffer on a full routed layout lands wherever a site is free, often far from its net.
  global_route -start_incremental
  if {[slew_short] || [sta::max_capacitance_violation_count] > 0} {
    repair_design -slew_margin $ECO_SLEW_MARGIN
  }
  repair_timing -setup -setup_margin $ECO_SETUP_MARGIN -skip_buffering -skip_gate_cloning
  repair_timing -hold -hold_margin $ECO_HOLD_MARGIN

  set changed {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [lindex [dict get $masters $name] 0] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set nets [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [lindex [dict get $masters $name] 1] eq [$inst getLocation] && $inst ni $changed} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set removed 0
  foreach name [dict keys $masters] {
    if {[$block findInst $name] eq "NULL"} {
      incr removed
    }
  }
  puts "eco round $pass: [llength $changed] cells added or resized, $removed removed, [dict size $nets] nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $results/reports/drc_$pass.rpt -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER -verbose 1

  set ::antenna_prefix eco${pass}_
  uplevel #0 [list source [file join $::flow_dir common_antenna.tcl]]

  # The incremental routes can close a ring of wire on a net that they move aside (a reset buffer net of
  # the queues after the spare blockage came in), which the final check counts as a wiring fault.
  finish_route
  extract $results
}

# rounds
# Rounds repeat while a worst slack is short of its margin or a slew is near its limit, up to
# ECO_ROUNDS. A round can leave new misses where a rerouted wire detours, so the rounds go on after one
# that made things worse, and the layout passed on is the best one seen: the fewest violating checks,
# then the fewest checks short of their margins, then the highest worst setup slack. The setup margin
# keeps sign-off's worst setup slack above release 1.1's +0.294 ns, which later releases keep. On the
# release 1.3 layout a round that mended slews near their limit at a margin of 0.05 ns took a
# descriptor input from +0.501 to +0.254 ns here (+0.285 ns at sign-off), behind a buf_4 with a
# 0.63 ns edge, and with 0.35 ns the same round kept it at +0.501 ns. The hold margin keeps sign-off's
# worst hold slack above the +0.125 ns that the releases keep: on release 2.1's trees sign-off read
# +0.047 ns at ff where this stage read +0.127 ns with no margin, on a scan path from a queue register
# to an ingress register, since sign-off's extraction gives the clock nets more resistance.
setting ECO_HOLD_MARGIN 0.2
setting ECO_SETUP_MARGIN 0.35
setting ECO_SLEW_MARGIN 10
setting ECO_ROUNDS 4
set flow_dir [file dirname [info script]]

proc worst_setup {} {
  set worst 1.0
  foreach scene [get_scenes *] {
    set worst [expr {min($worst, [sta::worst_slack_scene $scene max])}]
  }
  return $worst
}

set best [list [violations] [shortfalls] [worst_setup] $::env(STAGE_INPUT)]
set before [lindex $best 0]
if {![below_margin]} {
  puts "eco: no setup, hold, slew or capacitance violation, nothing to change"
  write_db $results/$::env(DESIGN).odb
  write_def $results/$::env(DESIGN).def
  exit
}
for {set pass 1} {$pass <= $ECO_ROUNDS && [below_margin]} {incr pass} {
  eco_round $pass
  write_reports $results/reports/round_$pass
  set odb $results/round_$pass.odb
  write_db $odb
  write_def [file rootname $odb].def
  set score [list [violations] [shortfalls] [worst_setup] $odb]
  puts [format "eco round %d: %d violating checks, %d short of their margins, worst setup %.3f ns; %d violating before the stage" \
    $pass {*}[lrange $score 0 1] [expr {1e9 * [lindex $score 2]}] $before]
  set better 0
  foreach index {0 1 2} order {-1 -1 1} {
    set difference [expr {[lindex $score $index] - [lindex $best $index]}]
    if {$difference * $order > 0} {
      set better 1
      break
    }
    if {$difference != 0} {
      break
    }
  }
  if {$better} {
    set best $score
  }
}

puts "eco: passing on [file tail [lindex $best 3]]"
file copy -force [lindex $best 3] $results/$::env(DESIGN).odb
file copy -force [file rootname [lindex $best 3]].def $results/$::env(DESIGN).def
