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
setting ECO_HOLD_MARGIN 0.0
setting ECO_SETUP_MARGIN 0.0
set before [violations]
set worst_before [dict create]
foreach scene [get_scenes *] {
  foreach side {max min} {
    dict set worst_before [get_name $scene] $side [sta::worst_slack_scene $scene $side]
  }
}
if {$before == 0 && $ECO_HOLD_MARGIN == 0.0 && $ECO_SETUP_MARGIN == 0.0} {
  puts "eco: no setup, hold, slew or capacitance violation, nothing to change"
  write_db $results/$::env(DESIGN).odb
  write_def $results/$::env(DESIGN).def
  exit
}

# repair on the extracted layout
# Cells that exist now stay locked while the new and resized ones are legalized, so that only those
# move, and the nets on their pins are routed again.
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
# Setup is mended by sizing and pin swaps alone, and slew and load only where a limit is broken,
# because a new buffer on a full routed layout lands wherever a site is free, often far from its net.
global_route -start_incremental
if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0} {
  repair_design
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

set nets {}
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
puts "eco: [llength $changed] cells added or resized, $removed removed, [dict size $nets] nets routed again"
global_route -end_incremental
detailed_route -output_drc $results/reports/drc.rpt -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER -verbose 1
set antenna_prefix eco_
source [file join [file dirname [info script]] common_antenna.tcl]

extract $results
write_reports $results/reports/after
set after [violations]
puts "eco: $after violating checks after, $before before"

# A round that leaves the worst setup or hold slack lower than before is not kept, since the layout
# from routing then serves better.
set kept 1
foreach scene [get_scenes *] {
  foreach side {max min} {
    set slack [sta::worst_slack_scene $scene $side]
    if {$slack < 0 && $slack < [dict get $worst_before [get_name $scene] $side] - 1e-12} {
      set kept 0
    }
  }
}
if {!$kept} {
  puts "eco: the worst slack fell, so the routed layout is passed on unchanged"
  file copy -force $::env(STAGE_INPUT) $results/$::env(DESIGN).odb
  file copy -force [file rootname $::env(STAGE_INPUT)].def $results/$::env(DESIGN).def
  exit
}
write_db $results/$::env(DESIGN).odb
write_def $results/$::env(DESIGN).def
