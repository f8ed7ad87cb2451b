# clock insertion, skew and crossing skew of the final layout, for one mode and corner
foreach name {DESIGN CLOCK_MODE CLOCK_CORNER CLOCK_LIBS CLOCK_SDC CLOCK_ODB CLOCK_SPEF CLOCK_REPORT} {
  if {![info exists ::env($name)]} {
    puts stderr "clock report: $name is not set"
    exit 2
  }
}
set insertion_limit [expr {[info exists ::env(CLOCK_INSERTION_LIMIT)] ? $::env(CLOCK_INSERTION_LIMIT) : 4.0}]
set skew_limit [expr {[info exists ::env(CLOCK_SKEW_LIMIT)] ? $::env(CLOCK_SKEW_LIMIT) : 0.6}]
set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)

set failures {}
set lines {}
proc say {line} {
  lappend ::lines $line
}
proc fail {message} {
  lappend ::failures $message
  say "FAIL $message"
}

# CLOCK_LIMITS=off reports a figure over its limit without failing, for the correlation of another
# extraction; a report that cannot be read or computed still fails
set judged [expr {![info exists ::env(CLOCK_LIMITS)] || $::env(CLOCK_LIMITS) ne "off"}]
proc over {message} {
  if {$::judged} {
    fail $message
  } else {
    say "OVER $message"
  }
}

# layout, parasitics and constraints
foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
read_db $::env(CLOCK_ODB)
# CLOCK_SPEF=estimate times a placed layout on the flow's placement estimate
if {$::env(CLOCK_SPEF) eq "estimate"} {
  estimate_parasitics -placement
} elseif {[catch {read_spef $::env(CLOCK_SPEF)} message]} {
  puts stderr "clock report: the parasitics are unreadable: $message"
  exit 1
}
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# register and macro clock pins below a net, through buffers, inverters and clock gates
proc sinks_below {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [$inst getName]/[[$iterm getMTerm] getName]
    if {[$inst findITerm GCLK] ne "NULL"} {
      lappend ::gates [$inst getName]
      lappend sinks {*}[sinks_below [[$inst findITerm GCLK] getNet]]
    } elseif {[[$inst getMaster] isBlock] || [get_property [get_pins $pin] is_register_clock]} {
      lappend sinks $pin
    } elseif {[set output [output_iterm $inst]] ne "NULL" && [$output getNet] ne "NULL"} {
      lappend sinks {*}[sinks_below [$output getNet]]
    }
  }
  return $sinks
}

# latency of the rising edge, midway between early and late
proc latency {pin} {
  set pin [get_pins $pin]
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}
}

proc spread {values} {
  set sorted [lsort -real $values]
  list [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $sorted end]
}

# trees
# The three synchronous trees are found at their root muxes, hclk at its port. In func they carry
# clk_core, clk_bank and clk_stat, in shift all three carry clk_core.
set trees [dict create]
set gate_trees [dict create]
set root_pins [dict create]
foreach {tree clock} {core clk_core bank clk_bank stat clk_stat} {
  set mux [get_cells -quiet -filter "ref_name == sky130_fd_sc_hd__mux2_4" u_clock_gen.u_${tree}_mux.*]
  if {[llength $mux] != 1} {
    fail "tree $tree: no root mux"
    continue
  }
  set inst [$block findInst [get_full_name $mux]]
  set gates {}
  dict set root_pins $tree [$inst getName]/[[[output_iterm $inst] getMTerm] getName]
  dict set trees $tree [sinks_below [[output_iterm $inst] getNet]]
  dict set gate_trees $tree $gates
}
dict set trees hclk [sinks_below [[$block findBTerm hclk] getNet]]

say "clock report: $::env(DESIGN), mode $mode, corner $corner"
say "limits: insertion $insertion_limit ns from the clk_core pin, skew $skew_limit ns"
say ""

# insertion and skew
# The divider flops and their reset synchronizer are clocked at the pin, ahead of the trees, and are
# listed apart from the tree sinks.
say "insertion delay and skew, ns (midway between early and late arrival)"
say [format "%-6s %-10s %6s %8s %8s %8s %8s" tree clock sinks min mean max skew]
set latencies [dict create]
dict for {tree sinks} $trees {
  if {![llength $sinks]} {
    fail "tree $tree: no sinks"
    continue
  }
  if {[catch {
    set clocks [lsort -unique [lmap pin $sinks {get_name [lindex [get_property [get_pins $pin] clocks] 0]}]]
    foreach pin $sinks {
      dict set latencies $tree [get_full_name [get_pins $pin]] [latency $pin]
    }
    lassign [spread [dict values [dict get $latencies $tree]]] low mean high
    say [format "%-6s %-10s %6d %8.3f %8.3f %8.3f %8.3f" $tree [join $clocks ,] [llength $sinks] $low $mean $high [expr {$high - $low}]]
    if {$tree ne "hclk" && $high > $insertion_limit} {
      over [format "tree %s: insertion %.3f ns over %.3f" $tree $high $insertion_limit]
    }
    if {$high - $low > $skew_limit} {
      over [format "tree %s: skew %.3f ns over %.3f" $tree [expr {$high - $low}] $skew_limit]
    }
  } message]} {
    fail "tree $tree: latencies unreadable: $message"
  }
}

# skew within a clock that several trees carry, as clk_core carries all three in shift
set tree_clocks [dict create]
foreach tree {core bank stat} {
  if {[dict exists $latencies $tree]} {
    foreach pin [dict keys [dict get $latencies $tree]] {
      dict lappend tree_clocks [get_name [lindex [get_property [get_pins $pin] clocks] 0]] $tree
    }
  }
}
dict for {clock members} $tree_clocks {
  set members [lsort -unique $members]
  if {[llength $members] < 2} {
    continue
  }
  set times {}
  foreach tree $members {
    dict for {pin time} [dict get $latencies $tree] {
      if {[get_name [lindex [get_property [get_pins $pin] clocks] 0]] eq $clock} {
        lappend times $time
      }
    }
  }
  lassign [spread $times] low mean high
  say [format "%-6s %-10s %6d %8.3f %8.3f %8.3f %8.3f   over trees %s" all $clock [llength $times] $low $mean $high \
    [expr {$high - $low}] [join $members ,]]
  if {$high - $low > $skew_limit} {
    over [format "clock %s over trees %s: skew %.3f ns over %.3f" $clock [join $members ,] [expr {$high - $low}] $skew_limit]
  }
}
set root_sinks {}
foreach iterm [[[$block findBTerm clk_core] getNet] getITerms] {
  set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  if {[get_property [get_pins $pin] is_register_clock]} {
    lappend root_sinks $pin
  }
}
if {[llength $root_sinks]} {
  lassign [spread [lmap pin $root_sinks {latency $pin}]] low mean high
  say [format "%-6s %-10s %6d %8.3f %8.3f %8.3f %8.3f" root clk_core [llength $root_sinks] $low $mean $high [expr {$high - $low}]]
}
say ""

# root delays
# the rising edge at each root mux output, from the clk_core pin
say "root delay, ns (rising edge at the root mux output)"
foreach {tree clock} {core clk_core bank clk_bank stat clk_stat} {
  if {[dict exists $root_pins $tree]} {
    if {[catch {say [format "%-6s %8.3f" $tree [latency [dict get $root_pins $tree]]]} message]} {
      fail "tree $tree: root delay unreadable: $message"
    }
  }
}
say ""

# crossings
# Each path from one tree to another counts with the latency of its capture register less that of its
# launch register, over every endpoint's worst setup and hold path.
say "launch-to-capture clock skew on the paths between trees, ns"
say [format "%-6s %-6s %-8s %6s %8s   %s" launch capture check paths worst "registers"]
set crossings 0
foreach launch {core bank stat} {
  foreach capture {core bank stat} {
    if {$launch eq $capture || ![dict exists $latencies $launch] || ![dict exists $latencies $capture]} {
      continue
    }
    foreach side {launch capture} {
      set cells($side) [dict create]
      dict for {pin time} [dict get $latencies [set $side]] {
        dict set cells($side) [get_full_name [get_cells -of_objects [get_pins $pin]]] $time
      }
    }
    foreach check {max min} {
      if {[catch {
        set ends [find_timing_paths -from [get_pins [dict keys [dict get $latencies $launch]]] \
          -to [get_cells [dict keys $cells(capture)]] -path_delay $check \
          -group_path_count 1000000 -endpoint_path_count 100 -unique_paths_to_endpoint]
        set worst {}
        foreach end $ends {
          set from [get_full_name [get_cells -of_objects [get_property $end startpoint]]]
          set to [get_full_name [get_cells -of_objects [get_property $end endpoint]]]
          if {![dict exists $cells(launch) $from] || ![dict exists $cells(capture) $to]} {
            continue
          }
          set skew [expr {[dict get $cells(capture) $to] - [dict get $cells(launch) $from]}]
          if {$worst eq "" || abs($skew) > abs([lindex $worst 0])} {
            set worst [list $skew $from $to]
          }
          incr count($launch,$capture,$check)
        }
        if {$worst ne ""} {
          incr crossings
          lassign $worst skew from to
          say [format "%-6s %-6s %-8s %6d %8.3f   %s -> %s" $launch $capture [expr {$check eq "max" ? "setup" : "hold"}] \
            $count($launch,$capture,$check) $skew $from $to]
          if {abs($skew) > $skew_limit} {
            over [format "%s to %s: skew %.3f ns over %.3f" $launch $capture $skew $skew_limit]
          }
        }
      } message]} {
        fail "$launch to $capture: paths unreadable: $message"
      }
    }
  }
}
if {!$crossings} {
  fail "no timed path between the trees"
}
say ""

# clock gate enables
# A gate's enable is captured at the gate's clock pin, which the gate's own stage and the tree below it
# put ahead of the gate's registers. Each path into an enable counts like a crossing, with the latency of
# the gate's clock pin less that of its launch register. A miss that signoff/pending lists under
# clock_gate_enable_skew is reported as open.
set pending {}
if {[catch {
  foreach line [split [read [set file [open signoff/pending]]] \n] {
    if {[string trim $line] ne "" && ![string match #* $line]} {
      lappend pending [lindex [split [string trim $line]] 0]
    }
  }
  close $file
} message]} {
  fail "signoff/pending unreadable: $message"
}
say "launch-to-gate clock skew on the paths into clock gate enables, ns"
say [format "%-6s %-6s %-8s %6s %8s   %s" launch gate check paths worst "register -> gate"]
set gate_paths 0
foreach launch {core bank stat} {
  foreach capture {core bank stat} {
    if {![dict exists $latencies $launch] || ![dict exists $gate_trees $capture] || ![llength [dict get $gate_trees $capture]]} {
      continue
    }
    set launch_cells [dict create]
    dict for {pin time} [dict get $latencies $launch] {
      dict set launch_cells [get_full_name [get_cells -of_objects [get_pins $pin]]] $time
    }
    set enables [lmap gate [dict get $gate_trees $capture] {get_full_name [get_pins $gate/GATE]}]
    foreach check {max min} {
      if {[catch {
        set ends [find_timing_paths -from [get_pins [dict keys [dict get $latencies $launch]]] \
          -to [get_pins $enables] -path_delay $check \
          -group_path_count 1000000 -endpoint_path_count 100 -unique_paths_to_endpoint]
        set worst {}
        set gate_count 0
        foreach end $ends {
          set from [get_full_name [get_cells -of_objects [get_property $end startpoint]]]
          set gate [get_full_name [get_cells -of_objects [get_property $end endpoint]]]
          if {![dict exists $launch_cells $from]} {
            continue
          }
          set skew [expr {[latency $gate/CLK] - [dict get $launch_cells $from]}]
          if {$worst eq "" || abs($skew) > abs([lindex $worst 0])} {
            set worst [list $skew $from $gate]
          }
          incr gate_count
        }
        if {$worst ne ""} {
          incr gate_paths
          lassign $worst skew from gate
          say [format "%-6s %-6s %-8s %6d %8.3f   %s -> %s" $launch $capture [expr {$check eq "max" ? "setup" : "hold"}] \
            $gate_count $skew $from $gate]
          if {abs($skew) > $skew_limit} {
            if {"clock_gate_enable_skew" in $pending} {
              say [format "OPEN %s to %s gate enables: skew %.3f ns over %.3f, listed in signoff/pending as clock_gate_enable_skew" \
                $launch $capture $skew $skew_limit]
            } else {
              over [format "%s to %s gate enables: skew %.3f ns over %.3f" $launch $capture $skew $skew_limit]
            }
          }
        }
      } message]} {
        fail "$launch to $capture gate enables: paths unreadable: $message"
      }
    }
  }
}
if {[llength [concat {*}[dict values $gate_trees]]] && !$gate_paths} {
  fail "no timed path into a clock gate enable"
}
say ""

# clock slew
set limited 0
set text [read [set file [open $::env(CLOCK_SDC)]]][close $file]
foreach {- limit} [regexp -all -inline {set_max_transition\s+(?:-\S+\s+)*?([\d.]+)\s+-clock_path} $text] {
  set limited $limit
}
if {!$limited} {
  say "clock slew: the SDC sets no clock-path slew limit, so clock pins are held to the design limit by the timer"
} else {
  set worst {0 ""}
  dict for {tree pins} $latencies {
    foreach pin [dict keys $pins] {
      set slew [get_property [get_pins $pin] slew_max_rise]
      if {$slew > [lindex $worst 0]} {
        set worst [list $slew $pin]
      }
    }
  }
  say [format "clock slew: worst %.3f ns at %s, limit %.3f ns" {*}$worst $limited]
  if {[lindex $worst 0] > $limited} {
    over [format "clock slew %.3f ns over %.3f" [lindex $worst 0] $limited]
  }
}

# clock-pin slew
# The project holds the rising edge at the register and macro clock pins to 130 ps at the typical
# corner, within sign-off's 150 ps, and the report of that corner fails above it.
set worst {0 ""}
dict for {tree pins} $latencies {
  foreach pin [dict keys $pins] {
    set slew [get_property [get_pins $pin] slew_max_rise]
    if {$slew > [lindex $worst 0]} {
      set worst [list $slew $pin]
    }
  }
}
if {[info exists ::env(CLOCK_PIN_SLEW_LIMIT)]} {
  say [format "clock-pin slew: worst %.1f ps at %s, limit %.1f ps" [expr {1000 * [lindex $worst 0]}] [lindex $worst 1] [expr {1000 * $::env(CLOCK_PIN_SLEW_LIMIT)}]]
  if {[lindex $worst 0] > $::env(CLOCK_PIN_SLEW_LIMIT)} {
    over [format "clock-pin slew %.1f ps over %.1f" [expr {1000 * [lindex $worst 0]}] [expr {1000 * $::env(CLOCK_PIN_SLEW_LIMIT)}]]
  }
} else {
  say [format "clock-pin slew: worst %.1f ps at %s" [expr {1000 * [lindex $worst 0]}] [lindex $worst 1]]
}
say ""
if {[llength $failures]} {
  say "result: FAIL ([llength $failures])"
} elseif {!$judged} {
  say "result: figures only, limits not judged"
} else {
  say "result: PASS"
}

set file [open $::env(CLOCK_REPORT) w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
exit [expr {[llength $failures] ? 1 : 0}]
