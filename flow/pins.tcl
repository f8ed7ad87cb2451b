set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# macro rows as placed
set south_row {}
set north_row {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set span [lmap value [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] {expr {double($value) / $dbu}}]
  if {[$box yMin] - [$core yMin] < 100 * $dbu} {
    lappend south_row $span
  } elseif {[$core yMax] - [$box yMax] < 100 * $dbu} {
    lappend north_row $span
  }
}

proc opening {row} {
  set row [lsort -real -index 0 $row]
  set best {0 0}
  foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
    if {[lindex $right 0] - [lindex $left 1] > [lindex $best 1] - [lindex $best 0]} {
      set best [list [lindex $left 1] [lindex $right 0]]
    }
  }
  return $best
}

set south_opening [opening $south_row]
set north_opening [opening $north_row]
set west_low [tcl::mathfunc::max {*}[lmap span $south_row {lindex $span 3}]]
set west_high [tcl::mathfunc::min {*}[lmap span $north_row {lindex $span 2}]]

# ports by interface
set ports [lmap bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  $bterm getName
}]
set descriptor [lsearch -all -inline -regexp $ports {^desc[01]_}]
set host [lsearch -all -inline -regexp $ports {^h}]
set test [lsearch -all -inline -regexp $ports {^(test_mode|scan_)}]
set clock_reset {clk_core rst_n}
foreach port $ports {
  if {$port ni [concat $descriptor $host $test $clock_reset]} {
    error "port $port has no side"
  }
}

# clock and reset at the middle of the south opening
set middle [expr {([lindex $south_opening 0] + [lindex $south_opening 1]) / 2}]
place_pin -pin_name clk_core -layer $IO_PLACER_V -location [list $middle 0] -force_to_die_boundary
place_pin -pin_name rst_n -layer $IO_PLACER_V -location [list [expr {$middle + 4.6}] 0] -force_to_die_boundary

# interfaces
set_io_pin_constraint -pin_names $descriptor -region [format "left:%.2f-%.2f" [expr {$west_low + 10}] [expr {$west_high - 10}]]
set_io_pin_constraint -pin_names $host -region [format "top:%.2f-%.2f" [expr {[lindex $north_opening 0] + 10}] [expr {[lindex $north_opening 1] - 10}]]
set_io_pin_constraint -pin_names $test -region [format "bottom:%.2f-%.2f" [expr {[lindex $south_opening 0] + 10}] [expr {[lindex $south_opening 1] - 10}]]
place_pins -hor_layers $IO_PLACER_H -ver_layers $IO_PLACER_V
