set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set output $::env(HANDOFF_SDC)

# layout, one corner's parasitics and the mode's constraints
foreach lib [concat $::env(HANDOFF_CELL_LIB) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(STAGE_INPUT)
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)
set_propagated_clock [all_clocks]

write_sdc -digits 4 $output.timed
set text [read [set file [open $output.timed]]][close $file]
file delete $output.timed

# budgets resolved to numbers
# Each port delay counts from the register nearest the mean arrival of its clock. The timer takes
# that register's late arrival for an input's -max and an output's -min, and its early arrival for
# the other two, so the same arrivals are added to input delays and taken off output delays.
set pattern {^set_(input|output)_delay (\S+) -clock \[get_clocks \{([^\}]+)\}\] -(min|max) -add_delay -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$}
set lines {}
set references [dict create]
foreach line [split $text \n] {
  if {![string match "set_*put_delay *" $line]} {
    lappend lines $line
    continue
  }
  if {![regexp $pattern $line -> direction budget clock side pin ports]} {
    puts stderr "handoff sdc: no reference pin or no -min/-max in: $line"
    exit 1
  }
  if {![dict exists $references $clock $pin]} {
    set object [get_pins -quiet $pin]
    if {[llength $object] != 1} {
      puts stderr "handoff sdc: reference pin $pin of $clock not found"
      exit 1
    }
    dict set references $clock $pin [list [get_property $object arrival_min_rise] [get_property $object arrival_max_rise]]
  }
  lassign [dict get $references $clock $pin] early late
  if {$direction eq "input"} {
    set delay [expr {$budget + ($side eq "max" ? $late : $early)}]
  } else {
    set delay [expr {$budget - ($side eq "max" ? $early : $late)}]
  }
  lappend lines [format "set_%s_delay %.4f -clock \[get_clocks {%s}\] -%s -add_delay %s" $direction $delay $clock $side $ports]
}
if {![dict size $references]} {
  puts stderr "handoff sdc: no port delay found"
  exit 1
}

# reference of the budgets
set notes [list "# standalone $mode constraints of $::env(DESIGN) at $corner, written by flow/handoff_sdc.tcl from $::env(HANDOFF_MODE_SDC)"]
lappend notes "# Port budgets count from the mean clock arrival at the block's registers at this corner. Each delay"
lappend notes "# below is the budget with that arrival added (inputs) or taken off (outputs), as the sign-off timer"
lappend notes "# takes it at the register nearest the mean: its early arrival for input -min and output -max, its"
lappend notes "# late arrival for input -max and output -min."
dict for {clock pins} $references {
  dict for {pin times} $pins {
    lassign $times early late
    lappend notes [format "# %s: mean arrival %.3f ns, register %s at %.3f ns early and %.3f ns late" \
      $clock [mean_clock_arrival $clock] $pin $early $late]
  }
}

set file [open $output w]
puts $file [join [concat $notes $lines] \n]
close $file

# the file must stand alone
if {[regexp -line {^\s*source\s|reference_pin|at_mean_arrival} [join $lines \n] found]} {
  puts stderr "handoff sdc: $output still holds '$found'"
  exit 1
}
