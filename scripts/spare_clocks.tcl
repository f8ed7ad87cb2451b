foreach name {DESIGN SPARE_MODE SPARE_CORNER SPARE_LIBS SPARE_SDC SPARE_ODB SPARE_SPEF SPARE_REPORT} {
  if {![info exists ::env($name)]} {
    puts stderr "spare clocks: $name is not set"
    exit 2
  }
}
set reach [expr {[info exists ::env(SPARE_REACH)] ? $::env(SPARE_REACH) : 100}]
set insertion_limit [expr {[info exists ::env(SPARE_INSERTION_LIMIT)] ? $::env(SPARE_INSERTION_LIMIT) : 4.0}]
set skew_limit 0.6
set pattern [expr {[info exists ::env(SPARE_PATTERN)] ? $::env(SPARE_PATTERN) : "spare_*"}]

set failures {}
set lines {}
set details {}
set detail [expr {[info exists ::env(SPARE_DETAIL)] ? $::env(SPARE_DETAIL) : {}}]
proc say {line} {
  lappend ::lines $line
}
proc fail {message} {
  lappend ::failures $message
  say "FAIL $message"
}

foreach lib $::env(SPARE_LIBS) {
  read_liberty $lib
}
read_db $::env(SPARE_ODB)
if {[catch {read_spef $::env(SPARE_SPEF)} message]} {
  puts stderr "spare clocks: the parasitics are unreadable: $message"
  exit 1
}
set ::clock_tree_built 1
read_sdc $::env(SPARE_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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

proc pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc is_register_clock {iterm} {
  set inst [$iterm getInst]
  return [expr {![[$inst getMaster] isBlock] && [$inst findITerm GCLK] eq "NULL" && [get_property [get_pins [pin_name $iterm]] is_register_clock]}]
}

proc latency {pin} {
  set pin [get_pins $pin]
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}
}

proc location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {double(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / $::dbu}
}

# leaf nets of a tree: nets that reach register clock pins through buffers and inverters alone,
# without a clock gate between, so that a new register hung on one is clocked in every cycle
# register clock pins of a tree, through buffers, inverters and clock gates
proc sinks_below {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_register_clock $iterm]} {
      lappend sinks $inst
    } elseif {![[$inst getMaster] isBlock] && [set output [output_iterm $inst]] ne "NULL" && [$output getNet] ne "NULL"} {
      lappend sinks {*}[sinks_below [$output getNet]]
    }
  }
  return $sinks
}

proc leaves_below {net} {
  set leaves {}
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_register_clock $iterm]} {
      lappend sinks [pin_name $iterm]
    } elseif {[$inst findITerm GCLK] eq "NULL" && ![[$inst getMaster] isBlock] && [$inst findITerm A] ne "NULL" \
      && [set output [output_iterm $inst]] ne "NULL" && [$output getNet] ne "NULL"} {
      lappend leaves {*}[leaves_below [$output getNet]]
    }
  }
  if {[llength $sinks]} {
    lappend leaves [list $net $sinks]
  }
  return $leaves
}

# spare registers
set spares {}
foreach inst [$block getInsts] {
  if {[string match $pattern [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
    lappend spares $inst
  }
}
if {![llength $spares]} {
  puts stderr "spare clocks: no spare register in the layout"
  exit 1
}

say "spare register clocks and resets: $::env(DESIGN), mode $::env(SPARE_MODE), corner $::env(SPARE_CORNER)"
say "limits: insertion $insertion_limit ns from the clk_core pin, skew $skew_limit ns"
say "[llength $spares] spare registers; each takes the nearest ungated leaf net of a clock whose registers lie within $reach um"
say ""
say [format "%-6s %6s %7s %8s %8s %10s %10s %10s %10s" tree leaves spares "tree min" "tree max" "leaf min" "leaf max" "to driver" "to sink"]

foreach tree {core bank stat} {
  set mux [get_cells -quiet -filter "ref_name == sky130_fd_sc_hd__mux2_4" u_clock_gen.u_${tree}_mux.*]
  if {[llength $mux] != 1} {
    fail "tree $tree: no root mux"
    continue
  }
  set root_net [[output_iterm [$block findInst [get_full_name $mux]]] getNet]
  set leaves [leaves_below $root_net]
  set places [lmap inst [sinks_below $root_net] {location $inst}]
  if {![llength $leaves]} {
    fail "tree $tree: no ungated leaf net"
    continue
  }
  set all {}
  set leaf_data {}
  foreach leaf $leaves {
    lassign $leaf net sinks
    set times [lmap pin $sinks {latency $pin}]
    lappend all {*}$times
    set driver [driver_of $net]
    lappend leaf_data [list [location $driver] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $sinks $net]
  }
  set tree_min [tcl::mathfunc::min {*}$all]
  set tree_max [tcl::mathfunc::max {*}$all]
  set worst_min 1e9
  set worst_max -1e9
  set worst_driver 0
  set worst_sink 0
  set served 0
  foreach spare $spares {
    set here [location $spare]
    set near 0
    foreach place $places {
      if {[distance $here $place] <= $reach} {
        set near 1
        break
      }
    }
    if {!$near} {
      continue
    }
    incr served
    set nearest {}
    foreach leaf $leaf_data {
      set span [distance $here [lindex $leaf 0]]
      if {$nearest eq "" || $span < [lindex $nearest 0]} {
        set nearest [list $span {*}$leaf]
      }
    }
    lassign $nearest span - low high sinks leaf_net
    # a spare flop that a fix wired to a clock, or one named in SPARE_DETAIL, gets a line of its own:
    # its nearest leaf as this report estimates it, and its own arrival where it has a clock
    set clock_net [[$spare findITerm CLK] getNet]
    set wired [expr {$clock_net ne "NULL" && ![string match *_tie_lo [$clock_net getName]]}]
    if {$wired || [$spare getName] in $detail} {
      set own [expr {$wired ? [format "%.3f ns on %s" [latency [$spare getName]/CLK] [$clock_net getName]] : "no clock"}]
      lappend details [format "%s, tree %s: nearest leaf %s (driver %.0f um away) at %.3f to %.3f ns; own arrival %s" \
        [$spare getName] $tree [$leaf_net getName] $span $low $high $own]
    }
    set sink_span 1e9
    foreach pin $sinks {
      set sink_span [expr {min($sink_span, [distance $here [location [$block findInst [file dirname $pin]]]])}]
    }
    set worst_min [expr {min($worst_min, $low)}]
    set worst_max [expr {max($worst_max, $high)}]
    set worst_driver [expr {max($worst_driver, $span)}]
    set worst_sink [expr {max($worst_sink, $sink_span)}]
  }
  if {!$served} {
    fail "tree $tree: no spare register within $reach um of its registers"
    continue
  }
  say [format "%-6s %6d %7d %8.3f %8.3f %10.3f %10.3f %8.0f um %8.0f um" $tree [llength $leaves] $served $tree_min $tree_max $worst_min $worst_max $worst_driver $worst_sink]
  if {$worst_max > $insertion_limit} {
    fail [format "tree %s: a spare's nearest leaf reaches %.3f ns, over %.3f" $tree $worst_max $insertion_limit]
  }
  if {$worst_max - $tree_min > $skew_limit || $tree_max - $worst_min > $skew_limit} {
    fail [format "tree %s: a spare's nearest leaf lies %.3f to %.3f ns against the tree's %.3f to %.3f" $tree $worst_min $worst_max $tree_min $tree_max]
  }
}
say ""

# resets
# each domain's registers take their reset from the last stage of its synchronizer through buffers;
# a spare register takes the reset pin net of the nearest register of its domain
say [format "%-6s %10s %7s %10s" domain registers spares "to reset"]
foreach domain {core bank stat} {
  set stage [get_cells -quiet u_reset_${domain}.stage2*]
  if {[llength $stage] != 1} {
    fail "domain $domain: no reset synchronizer u_reset_${domain}"
    continue
  }
  set pins {}
  foreach load [get_fanout -from [get_pins -of_objects $stage -filter "direction == output"] -endpoints_only] {
    set name [get_name [get_property $load liberty_port]]
    if {$name in {RESET_B SET_B}} {
      lappend pins [get_full_name $load]
    }
  }
  if {![llength $pins]} {
    fail "domain $domain: no reset pin reached"
    continue
  }
  set locations [lmap pin $pins {location [$block findInst [get_full_name [get_cells -of_objects [get_pins $pin]]]]}]
  set worst 0
  set served 0
  foreach spare $spares {
    set here [location $spare]
    set nearest 1e9
    foreach place $locations {
      set nearest [expr {min($nearest, [distance $here $place])}]
    }
    if {$nearest <= $reach} {
      incr served
      set worst [expr {max($worst, $nearest)}]
    }
  }
  say [format "%-6s %10d %7d %8.0f um" $domain [llength $pins] $served $worst]
}
say ""
say "spares: the spare registers within $reach um of the tree's registers or of the domain's reset pins"
say "to driver, to sink: the farthest of those from the driver of its nearest leaf net, and from a register on it"
say "to reset: the farthest of those from a reset pin of the domain"
if {[llength $details]} {
  say ""
  foreach line $details {
    say $line
  }
}

if {[llength $failures]} {
  say "result: FAIL"
} else {
  say "result: PASS"
}
set file [open $::env(SPARE_REPORT) w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
exit [expr {[llength $failures] ? 1 : 0}]
