source [file join [file dirname [info script]] settings.tcl]
set results $::env(RESULTS_DIR)

source [file join [file dirname [info script]] timing.tcl]

# the SDC is read as after the tree, because the timer keeps the first port delays it is given and
# ignores a later reference pin; each budget then counts from the register nearest the mean arrival on
# the placed nets, which stays within the tap spread of the mean once the taps are balanced
set ::clock_tree_built 1
load_design $::env(STAGE_INPUT)
source $SET_RC_TCL
set_placement_padding -masters $PADDED_MASTERS -left 1 -right 1
set_dont_use $DONT_USE_CELLS
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER $ROUTING_LAYER_ADJUSTMENT

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# bypass delay cells
# In shift the divided trees start at their bypass delay cell in place of the divider flop, so that
# cell takes the delay nearest the divider's clock-to-output at the slow corner (0.87 against 0.83 ns,
# where the synthesized cell gives 0.52). Both modes then start the divided trees alike.
setting CTS_BYPASS_DELAY_CELL sky130_fd_sc_hd__clkdlybuf4s50_1
foreach tree {bank stat} {
  replace_cell [get_cells u_clock_gen.u_${tree}_delay] $CTS_BYPASS_DELAY_CELL
}

# bank divider flop
# The bank divider flop sits behind the root buffer, and its clock-to-output and the mux take 1.3 ns of
# the 4.0 ns at the slow corner. A dfrtp_2 drives the mux's input with a sharper edge than the dfrtp_1
# that synthesis gives. The statistics flop keeps the dfrtp_1, because its bypass delay cell would
# start the statistics tree 0.055 ns later in shift than the dfrtp_2 in func, over the 0.05 ns that
# the two modes may differ.
setting CTS_BANK_DIVIDER_FLOP sky130_fd_sc_hd__dfrtp_2
replace_cell [get_cells -filter "is_sequential" u_clock_gen.bank_q*] $CTS_BANK_DIVIDER_FLOP

# core delay cell
# The core tree reaches its leaves over the longest trunks and the deepest gated taps, and its root
# need not wait for the divider as long as the taps of all three trees are balanced to one target. Its
# delay cell (0.55 ns at the slow corner) is therefore replaced by a clkbuf_2.
setting CTS_CORE_DELAY_CELL sky130_fd_sc_hd__clkbuf_2
replace_cell [get_cells u_clock_gen.u_core_delay] $CTS_CORE_DELAY_CELL

# clock roots
# the delay cells, muxes and divider flops keep the cells set above through repair
set root_cells [get_cells -filter "ref_name =~ sky130_fd_sc_hd__mux2_4" u_clock_gen.*]
set root_cells [concat $root_cells [get_cells {u_clock_gen.u_core_delay u_clock_gen.u_bank_delay u_clock_gen.u_stat_delay}]]
set root_cells [concat $root_cells [get_cells -filter "is_sequential" u_clock_gen.*_q*]]
set_dont_touch $root_cells
set roots {}
foreach tree {core bank stat} {
  set mux [get_cells -filter "ref_name == sky130_fd_sc_hd__mux2_4" u_clock_gen.u_${tree}_mux.*]
  dict set roots $tree [$block findInst [get_full_name $mux]]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_clock_gate {inst} {
  return [expr {[$inst findITerm GCLK] ne "NULL"}]
}

proc center {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] - ix iy
    set x [expr {$x + $ix}]
    set y [expr {$y + $iy}]
  }
  return [list [expr {round($x / [llength $iterms])}] [expr {round($y / [llength $iterms])}]]
}

# regions
# a region with few pins joins the nearest large one within reach, or else stays one of its own
setting CTS_TAP_WIDTH 400
setting CTS_TAP_HEIGHT 350
setting CTS_TAP_MINIMUM 40
setting CTS_TAP_REACH 300

proc regions_of {iterms} {
  global CTS_TAP_WIDTH CTS_TAP_HEIGHT CTS_TAP_MINIMUM CTS_TAP_REACH dbu
  set regions [dict create]
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] - x y
    dict lappend regions [list [expr {int($x / $dbu / $CTS_TAP_WIDTH)}] [expr {int($y / $dbu / $CTS_TAP_HEIGHT)}]] $iterm
  }
  set large [dict filter $regions script {key pins} {expr {[llength $pins] >= $CTS_TAP_MINIMUM}}]
  dict for {key pins} $regions {
    if {[dict exists $large $key]} {
      continue
    }
    lassign [center $pins] x y
    set nearest {}
    dict for {other others} $large {
      lassign [center $others] ox oy
      lappend nearest [list [expr {(abs($ox - $x) + abs($oy - $y)) / $dbu}] $other]
    }
    lassign [lindex [lsort -real -index 0 $nearest] 0] distance other
    if {$other ne "" && $distance <= $CTS_TAP_REACH} {
      dict lappend large $other {*}$pins
    } else {
      dict set large $key $pins
    }
  }
  return $large
}

# clock gates
# Every gate drives its registers as a leaf of the tree, in the strongest size of its cell. A gate whose
# registers spread over several regions is cloned, one copy for each region with the same enable and
# test enable, because one gate at their centre had a local tree six levels and 1.6 ns deep below it
# (an engine's 560 registers). A gate over 1,000 registers or more (a histogram's bins, packed in one
# block) is not copied: copies of the histogram gates put one of them three repeaters from the root and
# took the statistics tree to 4.049 ns, against 3.937 ns for one gate at the centre of the bins. Each
# gate or copy then stands at the centre of its registers. One with
# a deep local tree, over 300 registers or more, hangs on the root inverter, so that its tree starts
# early; the others are taps of the trunk like a region.
setting CTS_GATE_CELL sky130_fd_sc_hd__sdlclkp_4
setting CTS_ROOT_GATE_SINKS 300
setting CTS_GATE_COPY_LIMIT 1000
set gate_count 0
set copy_count 0
set root_gates {}
foreach inst [$block getInsts] {
  if {![is_clock_gate $inst] || ![string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
    continue
  }
  $inst swapMaster [$db findMaster $CTS_GATE_CELL]
  incr gate_count
  set output [output_iterm $inst]
  set sinks [lsearch -all -inline -not -exact [[$output getNet] getITerms] $output]
  set index 0
  set groups [expr {[llength $sinks] < $CTS_GATE_COPY_LIMIT ? [regions_of $sinks] : [dict create all $sinks]}]
  dict for {key pins} $groups {
    set gate $inst
    if {$index} {
      set gate [odb::dbInst_create $block [$inst getMaster] [$inst getName]_$index]
      foreach pin {CLK GATE SCE} {
        [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block [$gate getName]_clk]
      $net setSigType CLOCK
      [$gate findITerm GCLK] connect $net
      foreach iterm $pins {
        $iterm disconnect
        $iterm connect $net
      }
      incr copy_count
    }
    $gate setLocation {*}[center $pins]
    $gate setPlacementStatus PLACED
    if {[llength $pins] >= $CTS_ROOT_GATE_SINKS} {
      lappend root_gates [$gate getName]
    }
    incr index
  }
}
puts "clock gates: $gate_count, with $copy_count copies, [llength $root_gates] on the root"

proc add_cell {name master location input_net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [output_iterm $inst] connect $net
  return $inst
}

# taps by region
# clock gates are taps of their own
set taps [dict create]
dict for {tree mux} $roots {
  set root_net [[output_iterm $mux] getNet]
  set pins {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    $iterm disconnect
    if {[is_clock_gate [$iterm getInst]]} {
      dict lappend taps $tree [list [lrange [$iterm getAvgXY] 1 2] [list $iterm]]
    } else {
      lappend pins $iterm
    }
  }
  dict for {key pins} [regions_of $pins] {
    dict lappend taps $tree [list [center $pins] $pins]
  }
}

# trunks
# The trunks repeat with inverters, because an inverter stage takes about half the time of a buffer at
# the slow corner. Segments of 1,400 um drop a stage from the far taps, which the wire costs less than:
# on release 2.0's placement segments of 1,000 um left the bank tree at 4.047 ns routed, over the
# insertion limit, and 1,400 um took the latest tap 0.12 ns earlier on the estimate.
setting CTS_TRUNK_FANOUT 6
setting CTS_TRUNK_SEGMENT 1400
setting CTS_ROOT_INVERTER sky130_fd_sc_hd__clkinv_16
setting CTS_TRUNK_INVERTER sky130_fd_sc_hd__clkinv_16
setting CTS_TAP_BUFFER sky130_fd_sc_hd__clkbuf_16
setting CTS_TAP_INVERTER sky130_fd_sc_hd__clkinv_16

proc split_taps {taps} {
  set xs [lmap tap $taps {lindex $tap 0 0}]
  set ys [lmap tap $taps {lindex $tap 0 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index [list 0 $axis] $taps]
  set half [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 $half-1] [lrange $sorted $half end]]
}

proc middle {taps} {
  set x 0.0
  set y 0.0
  foreach tap $taps {
    set x [expr {$x + [lindex $tap 0 0]}]
    set y [expr {$y + [lindex $tap 0 1]}]
  }
  return [list [expr {round($x / [llength $taps])}] [expr {round($y / [llength $taps])}]]
}

# macro outlines with their halos, where no repeater can stand
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [expr {round($MACRO_BLOCKAGE_HALO * $dbu)}]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

# legs of a path that run over a macro, where the router has to go round
proc leg_crossings {points} {
  set crossings 0
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    lassign $a xa ya
    lassign $b xb yb
    foreach box $::macro_boxes {
      lassign $box bx0 by0 bx1 by1
      if {$xa == $xb && $xa > $bx0 && $xa < $bx1 && max($ya, $yb) > $by0 && min($ya, $yb) < $by1} {
        incr crossings
      } elseif {$ya == $yb && $ya > $by0 && $ya < $by1 && max($xa, $xb) > $bx0 && min($xa, $xb) < $bx1} {
        incr crossings
      }
    }
  }
  return $crossings
}

proc path_length {points} {
  set length 0
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    incr length [expr {abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
  }
  return $length
}

proc point_at {points distance} {
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    set leg [expr {abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
    if {$distance <= $leg || $b eq [lindex $points end]} {
      set part [expr {$leg ? min(1.0, double($distance) / $leg) : 0.0}]
      return [list [expr {round([lindex $a 0] + $part * ([lindex $b 0] - [lindex $a 0]))}] \
        [expr {round([lindex $a 1] + $part * ([lindex $b 1] - [lindex $a 1]))}]]
    }
    set distance [expr {$distance - $leg}]
  }
}

# Repeaters go along an L-shaped way, or where both L shapes would run over a macro row, along a Z
# through the nearest gap, so that the estimate sees the wire that the router will lay. On release 2.1's
# first placement a node above the middle macro row fed a tap below it 700 um away, and the routed net
# went round through a gap in 2,457 um, 0.8 ns later than its estimate. Where the gap lies outside the
# span of the two ends, a repeater stands at the Z's first corner, so that no net of the branch crosses
# the row by its own straight way. A wanted end parity drops one repeater where the others stay within
# 1.3 segments, so that a tap takes an inverter. A repeater is never added for parity, since an inverter
# stage with its wire takes longer than a buffer at the tap.
proc run_wire {net parity from to first name {end_parity ""}} {
  global CTS_TRUNK_SEGMENT CTS_TRUNK_INVERTER dbu
  lassign $from x0 y0
  lassign $to x1 y1
  set paths [list [list $from [list $x1 $y0] $to] [list $from [list $x0 $y1] $to]]
  set margin [expr {round(2 * $dbu)}]
  foreach box $::macro_boxes {
    lassign $box bx0 by0 bx1 by1
    if {max($y0, $y1) > $by0 && min($y0, $y1) < $by1} {
      foreach column [list [expr {$bx0 - $margin}] [expr {$bx1 + $margin}]] {
        lappend paths [list $from [list $column $y0] [list $column $y1] $to]
      }
    }
  }
  set best {}
  foreach path $paths {
    set key [list [leg_crossings $path] [path_length $path]]
    if {$best eq "" || [lindex $key 0] < [lindex $best 0 0] || ([lindex $key 0] == [lindex $best 0 0] && [lindex $key 1] < [lindex $best 0 1])} {
      set best [list $key $path]
    }
  }
  set path [lindex $best 1]
  set length [expr {double([path_length $path]) / $dbu}]
  set count [expr {$length > $first ? int(ceil(($length - $first) / $CTS_TRUNK_SEGMENT)) : 0}]
  set spacing [expr {$count > 1 ? ($length - $first) / ($count - 1) : $length}]
  if {$end_parity ne "" && ($parity + $count) % 2 != $end_parity && $count > 0 && $spacing < 1.3 * $CTS_TRUNK_SEGMENT} {
    incr count -1
  }
  set corner ""
  if {[llength $path] == 4} {
    set column [lindex $path 1 0]
    if {$column < min($x0, $x1) || $column > max($x0, $x1)} {
      set corner [lindex $path 1]
      set count [expr {max($count, 1)}]
    }
  }
  set points {}
  set distances {}
  for {set index 1} {$index <= $count} {incr index} {
    set distance [expr {($first + ($length - $first) * ($index - 1) / $count) * $dbu}]
    lappend distances $distance
    lappend points [point_at $path $distance]
  }
  if {$corner ne ""} {
    set corner_distance [expr {abs([lindex $corner 0] - $x0)}]
    set nearest 0
    foreach distance $distances index [lsearch -all $distances *] {
      if {abs($distance - $corner_distance) < abs([lindex $distances $nearest] - $corner_distance)} {
        set nearest $index
      }
    }
    lset points $nearest $corner
  }
  set index 0
  foreach point $points {
    set repeater [add_cell ${name}_r[incr index] $CTS_TRUNK_INVERTER $point $net]
    set net [[output_iterm $repeater] getNet]
    set parity [expr {!$parity}]
  }
  return [list $net $parity]
}

# tap input pins, the nets of their local trees and their trees
set tap_nets [dict create]
set tap_trees [dict create]

proc add_tap {net parity tap name} {
  global CTS_TAP_BUFFER CTS_TAP_INVERTER tap_nets tap_trees
  lassign $tap point pins
  set inst [[lindex $pins 0] getInst]
  if {[is_clock_gate $inst]} {
    if {$parity} {
      set net [[output_iterm [add_cell $name $CTS_TAP_INVERTER $point $net]] getNet]
    }
    [lindex $pins 0] connect $net
    dict set tap_nets [$inst getName]/[[[lindex $pins 0] getMTerm] getName] [[output_iterm $inst] getNet]
    dict set tap_trees [$inst getName]/[[[lindex $pins 0] getMTerm] getName] [lindex [split $name _] 1]
    return
  }
  set driver [add_cell $name [expr {$parity ? $CTS_TAP_INVERTER : $CTS_TAP_BUFFER}] $point $net]
  set tap_net [[output_iterm $driver] getNet]
  foreach iterm $pins {
    $iterm connect $tap_net
  }
  dict set tap_nets $name/A $tap_net
  dict set tap_trees $name/A [lindex [split $name _] 1]
}

proc distance {from to} {
  expr {double(abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])) / $::dbu}
}

# groups split in four, and one near the node gives its taps or halves to the node
proc branches_of {point taps} {
  global CTS_TRUNK_FANOUT CTS_TRUNK_SEGMENT
  if {[llength $taps] <= $CTS_TRUNK_FANOUT} {
    return [lmap tap $taps {list tap $tap}]
  }
  set branches {}
  foreach half [split_taps $taps] {
    foreach group [expr {[llength $half] > $CTS_TRUNK_FANOUT ? [split_taps $half] : [list $half]}] {
      if {[distance $point [middle $group]] < $CTS_TRUNK_SEGMENT / 4.0} {
        lappend branches {*}[branches_of $point $group]
      } else {
        lappend branches [list group $group]
      }
    }
  }
  return $branches
}

# A node below the root gives each of its branches an inverter of its own, side by side, where one
# inverter drove them all. At the slow corner a clkinv_16 takes about 1 ns for each pF, and a node of
# four branches carried 0.43 pF (0.50 ns) on release 2.0's bank tree, against 0.04 pF for each added
# input on the stage before.
setting CTS_SPLIT_NODES 1

proc build_trunk {net parity point taps direct name {split 0}} {
  global CTS_TRUNK_SEGMENT CTS_TRUNK_INVERTER
  set branches [concat [lmap tap $direct {list tap $tap}] [branches_of $point $taps]]
  set first [expr {double($CTS_TRUNK_SEGMENT) / [llength $branches]}]
  set index 0
  foreach branch $branches {
    lassign $branch kind item
    set branch_net $net
    set branch_parity $parity
    if {$split} {
      set driver [add_cell ${name}_${index}_d $CTS_TRUNK_INVERTER $point $net]
      set branch_net [[output_iterm $driver] getNet]
      set branch_parity [expr {!$parity}]
    }
    if {$kind eq "tap"} {
      set gate [is_clock_gate [[lindex $item 1 0] getInst]]
      lassign [run_wire $branch_net $branch_parity $point [lindex $item 0] $first ${name}_$index [expr {$gate ? 0 : 1}]] end_net end_parity
      add_tap $end_net $end_parity $item [string map {ctrunk ctap} $name]_$index
    } else {
      set to [middle $item]
      lassign [run_wire $branch_net $branch_parity $point $to $first ${name}_$index] end_net end_parity
      if {$::CTS_SPLIT_NODES} {
        build_trunk $end_net $end_parity $to $item {} ${name}_$index 1
      } else {
        set node [add_cell ${name}_$index $CTS_TRUNK_INVERTER $to $end_net]
        build_trunk [[output_iterm $node] getNet] [expr {!$end_parity}] $to $item {} ${name}_$index
      }
    }
    incr index
  }
}

dict for {tree mux} $roots {
  set root_iterm [output_iterm $mux]
  set point [lrange [$root_iterm getAvgXY] 1 2]
  set root [add_cell ctrunk_$tree $CTS_ROOT_INVERTER $point [$root_iterm getNet]]
  set gates {}
  set regions {}
  foreach tap [dict get $taps $tree] {
    if {[[[lindex $tap 1 0] getInst] getName] in $root_gates} {
      lappend gates $tap
    } else {
      lappend regions $tap
    }
  }
  build_trunk [[output_iterm $root] getNet] 1 $point $regions $gates ctrunk_$tree
}
global_connect
detailed_placement

set trunk_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^ct(ap|runk)_} [$inst getName]]} {
    lappend trunk_cells [$inst getName]
  }
}
puts "clock trunks: [dict size $tap_nets] taps, [llength $trunk_cells] trunk and tap cells"

# local trees
setting CTS_ARGS {}
set tree_nets [lmap net [concat [dict values $tap_nets] [[$block findBTerm hclk] getNet]] {$net getName}]
clock_tree_synthesis -clk_nets $tree_nets {*}$CTS_ARGS

# balance
# Each tap is measured by the mean arrival at its registers and macros, at the slow corner in func, and
# early taps get clock buffers in front until all meet the latest one. Delay at the taps leaves the
# local trees' own skew as built.
# The last pad drives the tap cell's input, so it is no weaker than a clkbuf_4: a clkbuf_1 there gave a
# clkinv_16 tap a 0.77 ns edge at the slow corner and its 33 registers 171 ps at typical.
setting CTS_PAD_CELLS {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
setting CTS_BALANCE_TOLERANCE 0.04

proc sinks_below {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [$inst getName]/[[$iterm getMTerm] getName]
    if {[[$inst getMaster] isBlock] || [get_property [get_pins $name] is_register_clock]} {
      lappend sinks $name
    } elseif {[set output [output_iterm $inst]] ne "NULL" && [$output getNet] ne "NULL"} {
      lappend sinks {*}[sinks_below [$output getNet]]
    }
  }
  return $sinks
}

proc arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

set tap_sinks [dict map {pin net} $tap_nets {sinks_below $net}]

proc cells_below {net} {
  set cells {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || [[$inst getMaster] isBlock] || [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] is_register_clock]} {
      continue
    }
    set output [output_iterm $inst]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend cells [$inst getName] {*}[cells_below [$output getNet]]
    }
  }
  return $cells
}

proc remove_pad {pad} {
  set inst [[ord::get_db_block] findInst [get_full_name $pad]]
  set input [[$inst findITerm A] getNet]
  set output [[output_iterm $inst] getNet]
  foreach iterm [$output getITerms] {
    if {$iterm ne [output_iterm $inst]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

set tap_offsets [dict create]
proc tap_offset {pin} {
  expr {[dict exists $::tap_offsets $pin] ? [dict get $::tap_offsets $pin] : 0.0}
}

proc tap_arrivals {} {
  global tap_sinks
  estimate_parasitics -placement
  return [dict map {pin sinks} $tap_sinks {expr {[arrival $sinks] + [tap_offset $pin]}}]
}

proc add_pad {pin master} {
  set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects [get_pins $pin]]]]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set location [lmap value [$inst getLocation] {expr {double($value) / $dbu}}]
  set name [string map {\\ "" . _ / _ [ _ ] _} [$inst getName]]_pad
  return [insert_buffer -buffer_cell $master -load_pins [get_pins $pin] -location $location -buffer_name $name -net_name ${name}_clk]
}

# padded taps aim short of the latest one by an allowance for the wiring between pads, which the
# placement estimate misses and routing adds
setting CTS_PAD_ALLOWANCE 0.2
set_scene func_slow
set latest_tap [dict create]
set arrivals [tap_arrivals]
dict for {pin time} $arrivals {
  set tree [dict get $tap_trees $pin]
  if {![dict exists $latest_tap $tree] || $time > [lindex [dict get $latest_tap $tree] 0]} {
    dict set latest_tap $tree [list $time $pin]
  }
}
dict for {tree item} $latest_tap {
  puts [format "latest %s tap: %.3f ns at %s" $tree {*}$item]
}

# root flops
# At most one register may hang on the clock pin with no tree between, so the divider flop of one
# divided tree stays on the pin, and a buffer takes the other divider flop, the two stages of the
# divider's reset synchronizer and that tree's bypass delay cell, so that shift mode sees the same
# delay. The buffered tree is the one whose latest tap ends earlier, where the balance adds delay
# anyway; CTS_BUFFERED_TREE names it instead.
# A buf_8 takes 0.05 ns less than a clkbuf_8 at the slow corner with these four loads.
setting CTS_ROOT_FLOP_BUFFER sky130_fd_sc_hd__buf_8
setting CTS_BUFFERED_TREE ""
set buffered $CTS_BUFFERED_TREE
if {$buffered eq ""} {
  set buffered [expr {[lindex [dict get $latest_tap bank] 0] > [lindex [dict get $latest_tap stat] 0] ? "stat" : "bank"}]
}
set root_flops {}
foreach iterm [[[$block findBTerm clk_core] getNet] getITerms] {
  set name [[$iterm getInst] getName]
  if {[get_property [get_pins $name/[[$iterm getMTerm] getName]] is_register_clock] && ![string match u_clock_gen.*_q* $name]} {
    lappend root_flops $name/[[$iterm getMTerm] getName]
  }
}
lappend root_flops [get_full_name [get_pins u_clock_gen.${buffered}_q*/CLK]]
lappend root_flops u_clock_gen.u_${buffered}_delay/A
set location [lmap value [[$block findInst [file dirname [lindex $root_flops 0]]] getLocation] {expr {double($value) / $dbu}}]
unset_dont_touch [get_cells -of_objects [get_pins $root_flops]]
insert_buffer -buffer_cell $CTS_ROOT_FLOP_BUFFER -load_pins [get_pins $root_flops] -location $location \
  -buffer_name croot_flops -net_name croot_flops_clk
puts "root buffer: in front of the $buffered divider flop"
set_dont_touch $root_cells

# route offsets
# The placement estimate takes each wire the shortest way, while a trunk that passes a macro row must
# go through a gap, and the route stage routes the trunks first, alone (see flow/route.tcl). A global
# route of the clock nets alone gives each tap the difference between its arrival on those routes and
# on the placement estimate, and the balance adds that offset to the tap's estimate in every round.
setting CTS_ROUTE_OFFSETS 1
if {$CTS_ROUTE_OFFSETS} {
  set placed [tap_arrivals]
  set aside {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ne "CLOCK" && [$net getSigType] ni {POWER GROUND}} {
      $net setSpecial
      lappend aside $net
    }
  }
  set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
  global_route
  estimate_parasitics -global_routing
  set tap_offsets [dict map {pin sinks} $tap_sinks {expr {[arrival $sinks] - [dict get $placed $pin]}}]
  foreach net $aside {
    $net clearSpecial
  }
  foreach {pin offset} [lrange [lsort -real -decreasing -stride 2 -index 1 $tap_offsets] 0 7] {
    puts [format "route offset: %+.3f ns at %s" $offset $pin]
  }
  puts [format "route offsets: %+.3f to %+.3f ns over %d taps" [tcl::mathfunc::min {*}[dict values $tap_offsets]] \
    [tcl::mathfunc::max {*}[dict values $tap_offsets]] [dict size $tap_offsets]]
}

set arrivals [tap_arrivals]
set target [expr {[tcl::mathfunc::max {*}[dict values $arrivals]] - $CTS_PAD_ALLOWANCE}]
# the latest taps, for the log
foreach {pin time} [lrange [lsort -real -decreasing -stride 2 -index 1 $arrivals] 0 15] {
  puts [format "late tap: %.3f ns at %s, %d sinks" $time $pin [llength [dict get $tap_sinks $pin]]]
}
puts [format "clock taps: %d, arrivals %.3f to %.3f ns" [dict size $arrivals] [tcl::mathfunc::min {*}[dict values $arrivals]] [tcl::mathfunc::max {*}[dict values $arrivals]]]

# Whole pads come in rounds, first delay cells and then buffers, each tap's pad delay learnt from its
# last round and first guessed high. Few long pads keep the wiring between them, which the estimate
# misses, small.
setting CTS_PAD_STEPS {sky130_fd_sc_hd__clkdlybuf4s50_1 1.2 sky130_fd_sc_hd__clkbuf_4 0.5}
foreach {master guess} $CTS_PAD_STEPS {
  set pad_delays [dict map {pin time} $arrivals {set guess}]
  for {set round 0} {$round < 4} {incr round} {
    set added [dict create]
    dict for {pin time} $arrivals {
      set count [expr {int(($target - $time) / [dict get $pad_delays $pin])}]
      for {set index 0} {$index < $count} {incr index} {
        add_pad $pin $master
      }
      if {$count} {
        dict set added $pin $count
      }
    }
    if {![dict size $added]} {
      break
    }
    set before $arrivals
    set arrivals [tap_arrivals]
    dict for {pin count} $added {
      dict set pad_delays $pin [expr {max($guess / 2, ([dict get $arrivals $pin] - [dict get $before $pin]) / $count)}]
    }
    puts [format "clock taps, %s round %d: %d taps padded, arrivals %.3f to %.3f ns" $master $round [dict size $added] [tcl::mathfunc::min {*}[dict values $arrivals]] [tcl::mathfunc::max {*}[dict values $arrivals]]]
  }
}

# A delay cell has a weak output, and one right in front of a tap cell gave that cell a 0.40 ns input
# edge at typical and its 33 registers 156 ps, over sign-off's 150 ps. Such a tap gets a clkbuf_8
# between them, whose delay the 0.2 ns allowance takes.
setting CTS_TAP_FEED_BUFFER sky130_fd_sc_hd__clkbuf_8
set fed 0
foreach pin [dict keys $arrivals] {
  set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"]]
  if {[string match sky130_fd_sc_hd__clkdlybuf* [get_property $driver ref_name]]} {
    add_pad $pin $CTS_TAP_FEED_BUFFER
    incr fed
  }
}
puts "clock taps fed from a delay cell: $fed"

# A tap that the whole pads leave short by less than their guessed delay gets single pads, one a
# round. One round left taps of release 2.0's placement up to 0.47 ns early, and the bank tree spread
# 0.653 ns routed.
setting CTS_FINE_ROUNDS 3
for {set round 0} {$round < $CTS_FINE_ROUNDS} {incr round} {
  detailed_placement
  set arrivals [tap_arrivals]
  set padded 0
  dict for {pin time} $arrivals {
    set gap [expr {$target - $time}]
    if {$gap < $CTS_BALANCE_TOLERANCE} {
      continue
    }
    set pad [add_pad $pin [lindex $CTS_PAD_CELLS 0]]
    estimate_parasitics -placement
    set best [list $gap ""]
    foreach master $CTS_PAD_CELLS {
      replace_cell $pad $master
      set miss [expr {abs($target - [arrival [dict get $tap_sinks $pin]] - [tap_offset $pin])}]
      if {$miss < [lindex $best 0]} {
        set best [list $miss $master]
      }
    }
    if {[lindex $best 1] eq ""} {
      remove_pad $pad
    } else {
      replace_cell $pad [lindex $best 1]
      incr padded
    }
  }
  if {!$padded} {
    break
  }
}
detailed_placement
set arrivals [tap_arrivals]
puts [format "clock taps balanced: arrivals %.3f to %.3f ns" [tcl::mathfunc::min {*}[dict values $arrivals]] [tcl::mathfunc::max {*}[dict values $arrivals]]]

# tree kept through repair
set clock_cells {}
foreach net [concat [dict values $tap_nets] [lmap mux [dict values $roots] {[output_iterm $mux] getNet}] [[$block findBTerm hclk] getNet]] {
  lappend clock_cells {*}[cells_below $net]
}
set_dont_touch [get_cells [lsort -unique $clock_cells]]

# propagated clocks
foreach mode [dict keys $sdc_files] {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode func
estimate_parasitics -placement
write_reports $results/reports/tree

# timing repair at both corners and in both modes
setting SETUP_SLACK_MARGIN 0.0
setting HOLD_SLACK_MARGIN 0.1
setting SLEW_MARGIN 15
setting CAP_MARGIN 15
repair_design -slew_margin $SLEW_MARGIN -cap_margin $CAP_MARGIN
repair_timing -setup -setup_margin $SETUP_SLACK_MARGIN
repair_timing -hold -hold_margin $HOLD_SLACK_MARGIN

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
write_reports $results/reports/cts

write_db $results/$::env(DESIGN).odb
write_def $results/$::env(DESIGN).def
