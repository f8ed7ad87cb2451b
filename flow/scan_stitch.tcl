set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc clock_pin {inst} {
  set pin [$inst findITerm CLK]
  return [expr {$pin ne "NULL" ? $pin : [$inst findITerm CLK_N]}]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# clock root behind buffers and clock gates
set roots [dict create]
proc clock_root {net} {
  global roots
  set path {}
  set root ""
  while {$net ne "NULL"} {
    if {[dict exists $roots [$net getName]]} {
      set root [dict get $roots [$net getName]]
      break
    }
    lappend path [$net getName]
    if {[llength [$net getBTerms]]} {
      set root [[lindex [$net getBTerms] 0] getName]
      break
    }
    set source [driver $net]
    if {$source eq ""} {
      break
    }
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    if {[string match *mux2* $master]} {
      set root [$inst getName]
      break
    }
    set net [[$inst findITerm [expr {[string match *dlclkp* $master] ? "CLK" : "A"}]] getNet]
  }
  foreach name $path {
    dict set roots $name $root
  }
  return $root
}

# scan flops by clock tree
set trees [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set clock [clock_pin $inst]
  set box [$inst getBBox]
  dict lappend trees [clock_root [$clock getNet]] [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# chain 7 takes the hclk tree and the seven others share the three trees rooted at clk_core, one tree
# to a chain, so no chain needs a lockup latch
if {![dict exists $trees hclk]} {
  error "no scan flop on hclk"
}
set core_trees [lsearch -all -inline -not -exact [dict keys $trees] hclk]
set total 0
foreach tree $core_trees {
  incr total [llength [dict get $trees $tree]]
}
set shares [dict create]
set given 0
foreach tree $core_trees {
  set share [expr {max(1, int(7.0 * [llength [dict get $trees $tree]] / $total))}]
  dict set shares $tree $share
  incr given $share
}
while {$given < 7} {
  set best [lindex $core_trees 0]
  foreach tree $core_trees {
    if {[llength [dict get $trees $tree]] / double([dict get $shares $tree] + 1) >
        [llength [dict get $trees $best]] / double([dict get $shares $best] + 1)} {
      set best $tree
    }
  }
  dict incr shares $best
  incr given
}

# chains by x, each a serpentine of 20 um stripes
set stripe [expr {20 * $dbu}]
set chains {}
foreach tree $core_trees {
  set flops [lsort -integer -index 1 [dict get $trees $tree]]
  set count [dict get $shares $tree]
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$part * [llength $flops] / $count}]
    set last [expr {($part + 1) * [llength $flops] / $count - 1}]
    lappend chains [lrange $flops $first $last]
  }
}
lappend chains [dict get $trees hclk]

# a chain must not end on the first stage of a synchronizer, whose data comes from a constant, a port
# or another clock tree
proc first_stage {inst} {
  set source [driver [[$inst findITerm D] getNet]]
  if {$source eq "" || [string match *conb* [[[$source getInst] getMaster] getName]]} {
    return 1
  }
  set launch [$source getInst]
  if {[clock_pin $launch] eq "NULL"} {
    return 0
  }
  return [expr {[clock_root [[clock_pin $launch] getNet]] ne [clock_root [[clock_pin $inst] getNet]]}]
}

proc serpentine {flops} {
  global stripe
  set ordered {}
  set rows [dict create]
  foreach flop $flops {
    dict lappend rows [expr {[lindex $flop 2] / $stripe}] $flop
  }
  set forward 1
  foreach row [lsort -integer [dict keys $rows]] {
    set members [lsort -integer -index 1 [dict get $rows $row]]
    if {!$forward} {
      set members [lreverse $members]
    }
    lappend ordered {*}[lmap flop $members {lindex $flop 0}]
    set forward [expr {!$forward}]
  }
  return $ordered
}

proc output_net {inst} {
  global block
  set q [$inst findITerm Q]
  if {[$q getNet] eq "NULL"} {
    set net [odb::dbNet_create $block [$inst getName]_scan_q]
    $q connect $net
  }
  return [$q getNet]
}

proc port_net {name} {
  global block
  set port [$block findBTerm $name]
  if {[$port getNet] eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return [$port getNet]
}

# stitching
set index 0
foreach chain $chains {
  set order [serpentine $chain]
  if {[first_stage [lindex $order end]]} {
    for {set i [expr {[llength $order] - 2}]} {$i >= 0} {incr i -1} {
      if {![first_stage [lindex $order $i]]} {
        set order [concat [lreplace $order $i $i] [list [lindex $order $i]]]
        break
      }
    }
  }
  set net [port_net "scan_in\[$index\]"]
  foreach inst $order {
    set scd [$inst findITerm SCD]
    $scd disconnect
    $scd connect $net
    set net [output_net $inst]
  }

  # scan output, tied low in the netlist
  set out [port_net "scan_out\[$index\]"]
  while 1 {
    set source [driver $out]
    if {$source eq "" || [string match *conb* [[[$source getInst] getMaster] getName]]} {
      set port [$block findBTerm "scan_out\[$index\]"]
      $port disconnect
      $port connect $net
      break
    }
    set input [[$source getInst] findITerm A]
    set upstream [$input getNet]
    set tie [driver $upstream]
    if {$tie ne "" && [string match *conb* [[[$tie getInst] getMaster] getName]]} {
      $input disconnect
      $input connect $net
      break
    }
    set out $upstream
  }
  puts "scan chain $index: [llength $order] flops on [clock_root [[clock_pin [lindex $order 0]] getNet]]"
  incr index
}

# ties left without loads
set idle {}
foreach inst [$block getInsts] {
  if {![string match *conb* [[$inst getMaster] getName]]} {
    continue
  }
  set loaded 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
      set loaded 1
    }
  }
  if {!$loaded} {
    lappend idle $inst
  }
}
foreach inst $idle {
  odb::dbInst_destroy $inst
}
