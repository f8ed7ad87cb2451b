set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# group content
set group_masters {}
foreach {name count} $SPARE_MIX {
  if {[$db findMaster $name] eq "NULL"} {
    error "spare cell $name is not in the library"
  }
  for {set index 0} {$index < $count} {incr index} {
    lappend group_masters $name
  }
}
lappend group_masters $SPARE_TIE
set width_of [dict create]
foreach name [lsort -unique $group_masters] {
  dict set width_of $name [[$db findMaster $name] getWidth]
}

# rows, bottom to top
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set rows [lsort -integer -index 0 $rows]
set site [lindex $rows 0 5]
set row_height [expr {[lindex $rows 0 1] - [lindex $rows 0 0]}]
set middles [lmap row $rows {expr {([lindex $row 0] + [lindex $row 1]) / 2.0}}]

# areas and stacks
# Rows are cut into columns at every row end, and each column into runs of abutting rows. Neighbouring
# columns with the same run make one area, such as a band, the west zone or a pin strip. A group takes
# SPARE_ROWS rows of a run, or the whole run where it is shorter.
setting SPARE_ROWS 3
set edges [lsort -integer -unique [concat {*}[lmap row $rows {lrange $row 2 3}]]]
set runs_of [dict create]
set stacks_of [dict create]
foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
  set runs {}
  set run {}
  set top ""
  for {set index 0} {$index < [llength $rows]} {incr index} {
    lassign [lindex $rows $index] low high row_left row_right
    if {$row_left > $left || $row_right < $right} {
      continue
    }
    if {$top ne "" && $low != $top} {
      lappend runs $run
      set run {}
    }
    lappend run $index
    set top $high
  }
  if {[llength $run]} {
    lappend runs $run
  }
  foreach run $runs {
    dict lappend runs_of $run [list $left $right]
    if {[llength $run] < $SPARE_ROWS} {
      dict lappend stacks_of $run [list $left $right]
      continue
    }
    for {set first 0} {$first + $SPARE_ROWS <= [llength $run]} {incr first} {
      dict lappend stacks_of [lrange $run $first [expr {$first + $SPARE_ROWS - 1}]] [list $left $right]
    }
  }
}

# spans of neighbouring columns joined, each with its rows
proc joined {pieces_of} {
  global rows
  set joined {}
  dict for {members pieces} $pieces_of {
    set low [lindex $rows [lindex $members 0] 0]
    set high [lindex $rows [lindex $members end] 1]
    set pieces [lsort -integer -index 0 $pieces]
    lassign [lindex $pieces 0] left right
    foreach piece [concat [lrange $pieces 1 end] {{"" ""}}] {
      if {[lindex $piece 0] eq $right} {
        set right [lindex $piece 1]
        continue
      }
      lappend joined [list [expr {($low + $high) / 2}] $left $right $members $low $high]
      lassign $piece left right
    }
  }
  return [lsort -integer -index 0 $joined]
}
set areas [joined $runs_of]
set stacks [joined $stacks_of]

# fixed cells by row, which a group steps over
set fixed [dict create]
foreach inst [$block getInsts] {
  if {![$inst isFixed] && [$inst getPlacementStatus] ne "LOCKED"} {
    continue
  }
  set box [$inst getBBox]
  for {set index 0} {$index < [llength $rows]} {incr index} {
    lassign [lindex $rows $index] low high
    if {$low < [$box yMax] && $high > [$box yMin]} {
      dict lappend fixed $index [list [$box xMin] [$box xMax]]
    }
  }
}

# crowding
# Signal pins of the placed cells and of the macros are counted in 10 um bins and summed over 50 um
# around a spot. The pin strips are still empty here, and the macro pins stand for the pin cells that
# will be placed beside them.
set bin [expr {10 * $dbu}]
set pins [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        lassign [$iterm getAvgXY] - x y
        dict incr pins [list [expr {$x / $bin}] [expr {$y / $bin}]]
      }
    }
    continue
  }
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} {
      incr count
    }
  }
  if {$count} {
    set box [$inst getBBox]
    dict incr pins [list [expr {([$box xMin] + [$box xMax]) / 2 / $bin}] [expr {([$box yMin] + [$box yMax]) / 2 / $bin}]] $count
  }
}

proc crowding {x y} {
  global pins bin
  set total 0
  set column [expr {int($x) / $bin}]
  set line [expr {int($y) / $bin}]
  for {set i -2} {$i <= 2} {incr i} {
    for {set j -2} {$j <= 2} {incr j} {
      set key [list [expr {$column + $i}] [expr {$line + $j}]]
      if {[dict exists $pins $key]} {
        incr total [dict get $pins $key]
      }
    }
  }
  return $total
}

# reach
# A group reaches the stretch of each row middle line within SPARE_REACH of its centre, so every cell
# centre of the logic, wherever it lands in the rows, is within reach. The groups never move after
# this, and half a micron is kept for rounding.
set reach [expr {($SPARE_REACH - 0.5) * $dbu}]

# rows within reach of a height, each with the half length that it is reached over
proc rows_near {y} {
  global middles reach
  set index [expr {max(0, [lsearch -bisect -real $middles [expr {$y - $reach}]])}]
  set near {}
  for {} {$index < [llength $middles] && [lindex $middles $index] <= $y + $reach} {incr index} {
    set dy [expr {abs([lindex $middles $index] - $y)}]
    if {$dy <= $reach} {
      lappend near $index [expr {sqrt(double($reach) * $reach - $dy * $dy)}]
    }
  }
  return $near
}

# stretches of a row that no group but the skipped one reaches
proc open_on {index skip} {
  global groups rows middles reach
  set spans {}
  set number 0
  foreach group $groups {
    if {$number != $skip} {
      lassign $group x y
      set dy [expr {abs([lindex $middles $index] - $y)}]
      if {$dy <= $reach} {
        set half [expr {sqrt(double($reach) * $reach - $dy * $dy)}]
        lappend spans [list [expr {$x - $half}] [expr {$x + $half}]]
      }
    }
    incr number
  }
  lassign [lindex $rows $index] - - cursor right
  set open {}
  foreach span [lsort -real -index 0 $spans] {
    lassign $span low high
    if {$low > $cursor} {
      lappend open [list $cursor [expr {min($low, $right)}]]
    }
    set cursor [expr {max($cursor, $high)}]
    if {$cursor >= $right} {
      break
    }
  }
  if {$cursor < $right} {
    lappend open [list $cursor $right]
  }
  return [lmap stretch $open {expr {[lindex $stretch 1] - [lindex $stretch 0] > 1 ? $stretch : [continue]}}]
}

# stretches that only one group reaches, by row
proc needed_by {number} {
  global groups
  set needed {}
  foreach {index half} [rows_near [lindex $groups $number 1]] {
    foreach stretch [open_on $index $number] {
      lappend needed $index {*}$stretch
    }
  }
  return $needed
}

proc reaches {x y needed} {
  global middles reach
  foreach {index low high} $needed {
    set dy [expr {abs([lindex $middles $index] - $y)}]
    if {$dy > $reach} {
      return 0
    }
    set half [expr {sqrt(double($reach) * $reach - $dy * $dy)}]
    if {$low < $x - $half || $high > $x + $half} {
      return 0
    }
  }
  return 1
}

# packing
# Cells go into the rows of the stack by width, widest first into the emptiest row, and each row is
# centred on the group, stepping over fixed cells. The tie cell keeps a free site on each side, as at
# every legalization. Each row of a group keeps SPARE_KEEPOUT free sites at both ends, so that a later
# metal fix finds free tracks beside the group.
setting SPARE_KEEPOUT 4

proc row_cells {count} {
  global group_masters width_of SPARE_TIE site
  set order [lsort -integer -decreasing -index 1 [lmap name $group_masters {
    list $name [expr {[dict get $width_of $name] + ($name eq $SPARE_TIE ? 2 * $site : 0)}]
  }]]
  set loads [lrepeat $count 0]
  set lists [lrepeat $count {}]
  foreach item $order {
    set emptiest 0
    for {set index 1} {$index < $count} {incr index} {
      if {[lindex $loads $index] < [lindex $loads $emptiest]} {
        set emptiest $index
      }
    }
    lset loads $emptiest [expr {[lindex $loads $emptiest] + [lindex $item 1]}]
    lset lists $emptiest [concat [lindex $lists $emptiest] [list [lindex $item 0]]]
  }
  return [list $loads $lists]
}

# right end of a span across a stretch of a row, or "" where the stretch is free
proc blocked {spans index left right} {
  if {[dict exists $spans $index]} {
    foreach span [dict get $spans $index] {
      if {[lindex $span 0] < $right && [lindex $span 1] > $left} {
        return [lindex $span 1]
      }
    }
  }
  return ""
}

# row stretches that the other groups take with their keep-outs
proc taken_except {skip} {
  global groups width_of site SPARE_KEEPOUT
  set taken [dict create]
  set number 0
  foreach group $groups {
    if {$number != $skip} {
      foreach item [lindex $group 2] {
        lassign $item member places
        lassign [lindex $places end] name x
        dict lappend taken $member [list [expr {[lindex $places 0 1] - $SPARE_KEEPOUT * $site}] \
          [expr {$x + [dict get $width_of $name] + $SPARE_KEEPOUT * $site}]]
      }
    }
    incr number
  }
  return $taken
}

# one row's cells from a start site, with the stretch that they take, or {} where the first cell meets
# a fixed cell, the row ends, a fixed cell stands in a keep-out or another group leaves no room
proc fit_row {index names start} {
  global rows width_of site fixed taken SPARE_TIE SPARE_KEEPOUT
  lassign [lindex $rows $index] - - left right
  set keepout [expr {$SPARE_KEEPOUT * $site}]
  set cursor $start
  set places {}
  foreach name $names {
    set width [dict get $width_of $name]
    set pad [expr {$name eq $SPARE_TIE ? $site : 0}]
    while {[set end [blocked $fixed $index $cursor [expr {$cursor + $width + 2 * $pad}]]] ne ""} {
      if {![llength $places]} {
        return {}
      }
      set cursor $end
    }
    lappend places [list $name [expr {$cursor + $pad}]]
    set cursor [expr {$cursor + $width + 2 * $pad}]
  }
  set first [lindex $places 0 1]
  set low [expr {$first - $keepout}]
  set high [expr {$cursor + $keepout}]
  if {$low < $left || $high > $right || [blocked $fixed $index $low $first] ne "" ||
      [blocked $fixed $index $cursor $high] ne "" || [blocked $taken $index $low $high] ne ""} {
    return {}
  }
  return [list $places $first $cursor]
}

# a group packed about a spot, as rows with their cell places, or {} where it does not fit
# Each row is tried at the nearest sites first and then moved once by the offset of its centre,
# since the fixed cells that it steps over widen it.
proc pack {members x} {
  global rows site
  lassign [row_cells [llength $members]] loads lists
  set packed {}
  foreach member $members load $loads names $lists {
    set left [lindex $rows $member 2]
    set start [expr {$left + round(($x - $load / 2.0 - $left) / $site) * $site}]
    set fit {}
    foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8 9 -9 10 -10 11 -11 12 -12 14 -14 16 -16} {
      set fit [fit_row $member $names [expr {$start + $step * $site}]]
      if {[llength $fit]} {
        break
      }
    }
    if {![llength $fit]} {
      return {}
    }
    lassign $fit places first end
    set shift [expr {round(($x - ($first + $end) / 2.0) / $site) * $site}]
    if {$shift != 0} {
      set moved [fit_row $member $names [expr {$first + $shift}]]
      if {[llength $moved] && abs($x - ([lindex $moved 1] + [lindex $moved 2]) / 2.0) < abs($x - ($first + $end) / 2.0)} {
        set places [lindex $moved 0]
      }
    }
    lappend packed [list $member $places]
  }
  return $packed
}

# a group as its centre and packed rows
proc group_of {packed} {
  global width_of rows
  set xs {}
  set ys {}
  foreach item $packed {
    lassign $item member places
    foreach place $places {
      lassign $place name x
      lappend xs $x [expr {$x + [dict get $width_of $name]}]
    }
    lappend ys {*}[lrange [lindex $rows $member] 0 1]
  }
  return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}] $packed]
}

# stacks near a spot, nearest first
proc stacks_near {x y distance} {
  global stacks
  set near {}
  foreach stack $stacks {
    lassign $stack stack_y left right members
    if {abs($stack_y - $y) <= $distance && $x >= $left && $x <= $right} {
      lappend near [list [expr {abs($stack_y - $y)}] $stack_y $members]
    }
  }
  return [lsort -real -index 0 $near]
}

# lines
# Each area is covered by evenly spaced groups on one or more lines along its long side, in the
# number of lines that needs the fewest groups. A band about 160 um high takes one line at its middle.
set groups {}
set taken [dict create]
foreach area $areas {
  lassign $area - left right members
  set low [lindex $middles [lindex $members 0]]
  set high [lindex $middles [lindex $members end]]
  set along_x [expr {$right - $left >= $high - $low}]
  lassign [expr {$along_x ? [list $left $right $low $high] : [list $low $high $left $right]}] start end side_low side_high
  set best {}
  for {set lines 1} {$lines <= 4} {incr lines} {
    set half [expr {($side_high - $side_low) / 2.0 / $lines + ($along_x ? $row_height / 2.0 : 0)}]
    if {$half >= $reach} {
      continue
    }
    set count [expr {max(1, int(ceil(($end - $start) / (2 * sqrt(double($reach) * $reach - $half * $half)))))}]
    if {$best eq "" || $lines * $count < [lindex $best 0] * [lindex $best 1]} {
      set best [list $lines $count]
    }
  }
  lassign $best lines count
  for {set line 0} {$line < $lines} {incr line} {
    set across [expr {$side_low + ($side_high - $side_low) * (2 * $line + 1) / (2.0 * $lines)}]
    for {set number 0} {$number < $count} {incr number} {
      set along [expr {$start + ($end - $start) * (2 * $number + 1) / (2.0 * $count)}]
      lassign [expr {$along_x ? [list $along $across] : [list $across $along]}] x y
      set best {}
      foreach offset {0 1 -1 2 -2 4 -4 8 -8 16 -16 32 -32} {
        foreach stack [stacks_near [expr {$x + $offset * $site}] $y [expr {($offset == 0 ? 3 : 1) * $row_height}]] {
          set packed [pack [lindex $stack 2] [expr {round($x + $offset * $site)}]]
          if {[llength $packed]} {
            set group [group_of $packed]
            set miss [expr {$along_x ? hypot([lindex $group 0] - $x, 1.5 * ([lindex $group 1] - $y)) : hypot(1.5 * ([lindex $group 0] - $x), [lindex $group 1] - $y)}]
            if {$best eq "" || $miss < [lindex $best 0]} {
              set best [list $miss $group]
            }
          }
        }
        if {$best ne "" && [lindex $best 0] < $site} {
          break
        }
      }
      if {$best ne ""} {
        lappend groups [lindex $best 1]
        set taken [taken_except -1]
      }
    }
  }
}
set planned [llength $groups]

# open stretches
# A row stretch that no line reaches, where areas meet or where a group could not be packed on its
# line, is closed by moving a group within SPARE_STEP um where one can take it, or else gets a group of
# its own, where it reaches the westmost open point and closes the most open length.
setting SPARE_STEP 10

proc close_by_move {px py} {
  global groups stacks reach taken site dbu row_height SPARE_STEP
  set near {}
  for {set number 0} {$number < [llength $groups]} {incr number} {
    lassign [lindex $groups $number] x y
    if {hypot($x - $px, $y - $py) <= $reach + $SPARE_STEP * $dbu} {
      lappend near [list [expr {hypot($x - $px, $y - $py)}] $number]
    }
  }
  foreach item [lsort -real -index 0 $near] {
    set number [lindex $item 1]
    lassign [lindex $groups $number] x0 y0
    set needed [needed_by $number]
    set taken [taken_except $number]
    set spots {}
    foreach stack $stacks {
      lassign $stack y left right members
      if {abs($y - $y0) > 2 * $row_height} {
        continue
      }
      for {set x [expr {round($x0 - $SPARE_STEP * $dbu)}]} {$x <= $x0 + $SPARE_STEP * $dbu} {incr x $site} {
        if {$x >= $left && $x <= $right && [reaches $x $y $needed]} {
          lappend spots [list [expr {hypot($x - $x0, $y - $y0)}] $x $members]
        }
      }
    }
    foreach spot [lsort -real -index 0 $spots] {
      lassign $spot - x members
      set packed [pack $members $x]
      if {[llength $packed]} {
        set group [group_of $packed]
        lassign $group x y
        if {[reaches $x $y $needed] && hypot($x - $px, $y - $py) <= $reach} {
          lset groups $number $group
          set taken [taken_except -1]
          return 1
        }
      }
    }
  }
  set taken [taken_except -1]
  return 0
}

set shifted 0
while 1 {
  if {[llength $groups] + $shifted > 4 * $planned} {
    error "spare cells: the open stretches do not close"
  }
  set opens [lmap row $rows {}]
  set first {}
  for {set index 0} {$index < [llength $rows]} {incr index} {
    set open [open_on $index -1]
    lset opens $index $open
    if {[llength $open] && ($first eq "" || [lindex $open 0 0] < [lindex $first 0])} {
      set first [list [lindex $open 0 0] $index]
    }
  }
  if {$first eq ""} {
    break
  }
  lassign $first px row_index
  set py [lindex $middles $row_index]
  if {[close_by_move $px $py]} {
    incr shifted
    continue
  }
  set best {}
  foreach stack $stacks {
    lassign $stack y left right members
    if {abs($y - $py) > $reach} {
      continue
    }
    set half [expr {sqrt(double($reach) * $reach - ($y - $py) * ($y - $py))}]
    for {set x [expr {round(max($left, $px - $half))}]} {$x <= min($right, $px + $half)} {incr x [expr {$SPARE_STEP * $dbu}]} {
      set gain 0.0
      foreach {index reached} [rows_near $y] {
        foreach stretch [lindex $opens $index] {
          set gain [expr {$gain + max(0.0, min([lindex $stretch 1], $x + $reached) - max([lindex $stretch 0], $x - $reached))}]
        }
      }
      if {$best eq "" || $gain > [lindex $best 0]} {
        set packed [pack $members $x]
        if {[llength $packed] && [reaches {*}[lrange [group_of $packed] 0 1] [list $row_index $px $px]]} {
          set best [list $gain $packed]
        }
      }
    }
  }
  if {$best eq ""} {
    error [format "spare cells: no group fits within reach of (%.2f, %.2f)" [expr {$px / $dbu}] [expr {$py / $dbu}]]
  }
  lappend groups [group_of [lindex $best 1]]
  set taken [taken_except -1]
}
set added [expr {[llength $groups] - $planned}]

# groups that others cover
set removed 0
for {set number [expr {[llength $groups] - 1}]} {$number >= 0} {incr number -1} {
  if {![llength [needed_by $number]]} {
    set groups [lreplace $groups $number $number]
    incr removed
  }
}

# least crowded spots
# Each group moves, within SPARE_SHIFT um, to the spot with the fewest pins around it that still
# reaches every row stretch that only it reaches, since the global router overflows in the queue
# areas of both bands.
setting SPARE_SHIFT 40
set moved 0
for {set number 0} {$number < [llength $groups]} {incr number} {
  lassign [lindex $groups $number] x0 y0
  set needed [needed_by $number]
  set taken [taken_except $number]
  set spots {}
  foreach stack $stacks {
    lassign $stack y left right members
    if {abs($y - $y0) > $SPARE_SHIFT * $dbu} {
      continue
    }
    for {set offset -$SPARE_SHIFT} {$offset <= $SPARE_SHIFT} {incr offset 5} {
      set x [expr {round($x0 + $offset * $dbu)}]
      if {$x >= $left && $x <= $right && [reaches $x $y $needed]} {
        lappend spots [list [crowding $x $y] [expr {hypot($x - $x0, $y - $y0)}] $x $members]
      }
    }
  }
  set here [crowding $x0 $y0]
  foreach spot [lsort -integer -index 0 [lsort -real -index 1 $spots]] {
    lassign $spot score - x members
    if {$score >= $here} {
      break
    }
    set packed [pack $members $x]
    if {[llength $packed]} {
      set group [group_of $packed]
      if {[reaches {*}[lrange $group 0 1] $needed]} {
        lset groups $number $group
        incr moved
        break
      }
    }
  }
}

set open 0
for {set index 0} {$index < [llength $rows]} {incr index} {
  incr open [llength [open_on $index -1]]
}
if {$open} {
  error "spare cells: $open row stretches lie out of reach of every group"
}

# cells, ties and keep-outs
# The keep-outs are placement blockages that stay until the fill, so that no later cell of the tree
# or of repair lands in them. They stop 1 nm short of the row edges, to leave the rows above and below
# open.
set spare_gates {}
set spare_nets {}
set area 0
set number 0
foreach group $groups {
  set prefix [format "%sg%03d_" $SPARE_PREFIX $number]
  set net [odb::dbNet_create $block ${prefix}tie_lo]
  lappend spare_nets [$net getName]
  set counts [dict create]
  foreach item [lindex $group 2] {
    lassign $item member places
    foreach place $places {
      lassign $place name x
      set master [$db findMaster $name]
      if {$name eq $SPARE_TIE} {
        set inst [odb::dbInst_create $block $master ${prefix}tie]
        [$inst findITerm LO] connect $net
      } else {
        set kind [string map {sky130_fd_sc_hd__ ""} $name]
        dict incr counts $kind
        set inst [odb::dbInst_create $block $master $prefix${kind}_[dict get $counts $kind]]
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $net
          }
        }
      }
      if {![$master isSequential]} {
        lappend spare_gates [$inst getName]
      }
      $inst setOrient [lindex $rows $member 4]
      $inst setLocation $x [lindex $rows $member 0]
      $inst setPlacementStatus FIRM
      set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
    lassign [lindex $rows $member] low high
    set first [lindex $places 0 1]
    lassign [lindex $places end] name last
    set last [expr {$last + [dict get $width_of $name]}]
    odb::dbBlockage_create $block [expr {$first - $SPARE_KEEPOUT * $site}] [expr {$low + 1}] $first [expr {$high - 1}]
    odb::dbBlockage_create $block $last [expr {$low + 1}] [expr {$last + $SPARE_KEEPOUT * $site}] [expr {$high - 1}]
  }
  incr number
}
global_connect

# Spare gates and ties are kept out of sizing, buffering and removal. The flops stay free, because a
# flop under dont_touch stops the clock tree builder. Their clock pins hang on the tie net, so no tree
# reaches them, and without a clock they take no timing repair.
set_dont_touch [get_cells $spare_gates]
set_dont_touch [get_nets $spare_nets]

puts [format "spare cells: %d groups (%d on lines, %d shifted and %d added to close gaps, %d removed, %d moved to less crowded spots), %d cells each, %.0f um2" \
  [llength $groups] $planned $shifted $added $removed $moved [llength $group_masters] [expr {double($area) / $dbu / $dbu}]]
