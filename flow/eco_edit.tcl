source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] timing.tcl]
set results $::env(RESULTS_DIR)
file mkdir $results/reports

set ::clock_tree_built 1
load_design $::env(STAGE_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_mode func
source $::env(ECO_PLAN)
set report [open $results/reports/edit.rpt w]

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {double(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / $::dbu}
}

proc net_named {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    puts $::report "net $name: created"
  }
  return $net
}

# every net whose pins change is routed again; one that lost a pin also loses its wires, while one that
# only gained a pin keeps them, so that its old wiring, a clock leaf's above all, stays as it was
set touched [dict create]
set lost [dict create]
# spares, their ties and tie nets are dont_touch in the base, so the flag is taken off what a fix uses
proc reconnect {iterm net} {
  [$iterm getInst] setDoNotTouch 0
  $net setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    dict set ::touched [$old getName] 1
    dict set ::lost [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::touched [$net getName] 1
  puts $::report "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]: [expr {$old eq "NULL" ? "open" : [$old getName]}] -> [$net getName]"
}

# leaf nets of the statistics tree behind no clock gate
proc ungated_leaves {net} {
  set leaves {}
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst findITerm GCLK] ne "NULL"} {
      continue
    }
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend sinks $inst
    } elseif {[$inst findITerm A] ne "NULL" && [set output [output_iterm $inst]] ne "NULL" && [$output getNet] ne "NULL"} {
      lappend leaves {*}[ungated_leaves [$output getNet]]
    }
  }
  if {[llength $sinks]} {
    lappend leaves [list $net $sinks]
  }
  return $leaves
}

# gates
foreach gate [dict get $plan gates] {
  set inst [$block findInst [dict get $gate instance]]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne [dict get $gate master]} {
    error "eco edit: spare [dict get $gate instance] ([dict get $gate master]) is not in the base"
  }
  set group [dict get $gate group]
  dict for {pin name} [dict get $gate inputs] {
    if {$name eq "tie_hi"} {
      set tie [$block findInst spare_${group}_tie]
      set high [$tie findITerm HI]
      $tie setDoNotTouch 0
      if {[$high getNet] eq "NULL"} {
        $high connect [net_named spare_${group}_tie_hi]
      }
      set net [$high getNet]
    } else {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [net_named $name]
      }
    }
    reconnect [$inst findITerm $pin] $net
  }
  if {[dict get $gate output_net] ne ""} {
    reconnect [$inst findITerm [dict get $gate output_pin]] [net_named [dict get $gate output_net]]
  }

  if {[dict get $gate register] eq ""} {
    continue
  }

  # clock: the nearest ungated leaf of the register's tree, by its driver as the spare clock report takes it
  set tree [dict get $gate tree]
  set here [location $inst]
  set mux [get_cells -filter "ref_name == sky130_fd_sc_hd__mux2_4" u_clock_gen.u_${tree}_mux.*]
  set root [[output_iterm [$block findInst [get_full_name $mux]]] getNet]
  set nearest {}
  foreach leaf [ungated_leaves $root] {
    lassign $leaf net sinks
    set driver [driver_of $net]
    set span [distance $here [location $driver]]
    if {$nearest eq "" || $span < [lindex $nearest 0]} {
      set nearest [list $span $net $sinks]
    }
  }
  lassign $nearest span leaf sinks
  # the leaf's arrivals are measured by the spare clock report, in a session of one corner
  puts $report [format "clock: leaf %s, driver %.1f um away, %d registers" [$leaf getName] $span [llength $sinks]]
  reconnect [$inst findITerm CLK] $leaf

  # reset: the reset net of the nearest register that the domain's synchronizer resets through its
  # test mux, so never the raw rst_n of the synchronizer's own flops
  set stage [get_cells u_reset_${tree}.stage2*]
  set best {}
  foreach load [get_fanout -from [get_pins -of_objects $stage -filter "direction == output"] -endpoints_only] {
    if {[get_name [get_property $load liberty_port]] ne "RESET_B"} {
      continue
    }
    set owner [$block findInst [get_full_name [get_cells -of_objects [get_pins [get_full_name $load]]]]]
    if {[string match spare_* [$owner getName]]} {
      continue
    }
    set span [distance $here [location $owner]]
    if {$best eq "" || $span < [lindex $best 0]} {
      set best [list $span $owner]
    }
  }
  lassign $best span owner
  set reset [[$owner findITerm RESET_B] getNet]
  puts $report [format "reset: net %s of %s, %.1f um away" [$reset getName] [$owner getName] $span]
  reconnect [$inst findITerm RESET_B] $reset
}

# next-state nets of changed registers
foreach entry [dict get $plan rewire] {
  set inst [$block findInst [dict get $entry instance]]
  if {$inst eq "NULL"} {
    error "eco edit: register [dict get $entry instance] is not in the base"
  }
  reconnect [$inst findITerm [dict get $entry pin]] [net_named [dict get $entry net]]
}

# tie nets left without loads
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] < 2 && [llength [$net getBTerms]] == 0} {
    puts $report "net $name: [llength [$net getITerms]] pins left"
  }
}

set names [lsort [dict keys $touched]]
foreach name $names {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL" && [dict exists $lost $name]} {
    odb::dbWire_destroy $wire
  }
}
puts $report "nets to route: [llength $names]"
foreach name $names {
  puts $report "  $name[expr {[dict exists $lost $name] ? "" : " (keeps its wires)"}]"
}
close $report
set file [open $results/touched_nets.txt w]
puts $file [join $names \n]
close $file

write_db $results/$::env(DESIGN).odb
write_def $results/$::env(DESIGN).def
