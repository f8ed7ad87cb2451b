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

# gaps of a row, west to east
proc gaps {row} {
  set row [lsort -real -index 0 $row]
  return [lmap left [lrange $row 0 end-1] right [lrange $row 1 end] {list [lindex $left 1] [lindex $right 0]}]
}

# entries
# The clock, reset and test pins enter through the south gap nearest the middle of the core, the east
# one of the two, and the AHB-Lite pins through the two north gaps nearest the middle. Their wires then
# run straight through the gaps into the bands.
set middle_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
proc by_distance {gaps middle_x} {
  return [lsort -real -index 0 [lmap gap $gaps {
    list [expr {2 * round(abs(([lindex $gap 0] + [lindex $gap 1]) / 2 - $middle_x)) + ([lindex $gap 0] < $middle_x)}] $gap
  }]]
}
set south_entry [lindex [by_distance [gaps $south_row] $middle_x] 0 1]
set north_entries [lsort -real -index 0 [lmap item [lrange [by_distance [gaps $north_row] $middle_x] 0 1] {lindex $item 1}]]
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
set host_write [lsearch -all -inline -regexp $host {^h(wdata|addr|trans|size|write|sel)}]
set host_other [lsearch -all -inline -not -regexp $host {^h(wdata|addr|trans|size|write|sel)}]
set test [lsearch -all -inline -regexp $ports {^(test_mode|scan_)}]
set clock_reset {clk_core rst_n}
foreach port $ports {
  if {$port ni [concat $descriptor $host $test $clock_reset]} {
    error "port $port has no side"
  }
}

# clock and reset at the middle of the south entry
set middle [expr {([lindex $south_entry 0] + [lindex $south_entry 1]) / 2}]
place_pin -pin_name clk_core -layer $IO_PLACER_V -location [list $middle 0] -force_to_die_boundary
place_pin -pin_name rst_n -layer $IO_PLACER_V -location [list [expr {$middle + 4.6}] 0] -force_to_die_boundary

# interfaces
set_io_pin_constraint -pin_names $descriptor -region [format "left:%.2f-%.2f" [expr {$west_low + 10}] [expr {$west_high - 10}]]
foreach pins [list $host_write $host_other] entry $north_entries {
  set_io_pin_constraint -pin_names $pins -region [format "top:%.2f-%.2f" [expr {[lindex $entry 0] + 5}] [expr {[lindex $entry 1] - 5}]]
}
set_io_pin_constraint -pin_names $test -region [format "bottom:%.2f-%.2f" [expr {[lindex $south_entry 0] + 5}] [expr {[lindex $south_entry 1] - 5}]]
place_pins -hor_layers $IO_PLACER_H -ver_layers $IO_PLACER_V -min_distance 1 -min_distance_in_tracks
