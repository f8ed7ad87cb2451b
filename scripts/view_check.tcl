foreach name {DESIGN CHECK_SIDE CHECK_CELL_LIB CHECK_SDC CHECK_OUT} {
  if {![info exists ::env($name)]} {
    puts stderr "view check: $name is not set"
    exit 2
  }
}
set side $::env(CHECK_SIDE)
set design $::env(DESIGN)

proc stop {message} {
  puts stderr "view check ($::side): $message"
  exit 1
}

proc attempt {what script} {
  if {[catch {uplevel 1 $script} message]} {
    stop "$what: $message"
  }
}

# the block's ports as the netlist declares them
proc port_declarations {netlist} {
  set file [open $netlist]
  set declarations {}
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
      lappend declarations [list $direction [string trim $range] $name]
    } elseif {[regexp {^\s*(wire|endmodule)\M} $line]} {
      break
    }
  }
  close $file
  return $declarations
}

# libraries
# signed: the layout with the sign-off constraints; flat: the routed netlist with the standalone
# constraints; view: the Liberty view as one cell in a wrapper, with their boundary lines
set libraries [list $::env(CHECK_CELL_LIB)]
if {$side eq "view"} {
  lappend libraries $::env(CHECK_VIEW)
} else {
  lappend libraries {*}$::env(MACRO_LIBS)
}
foreach lib $libraries {
  if {![file readable $lib]} {
    stop "$lib is not readable"
  }
  attempt "read_liberty $lib" {read_liberty $lib}
}

# design and parasitics
switch $side {
  signed {
    attempt "read_db" {read_db $::env(CHECK_ODB)}
  }
  flat {
    attempt "read_verilog" {read_verilog $::env(CHECK_NETLIST)}
    attempt "link_design" {link_design $design}
  }
  view {
    set declarations [port_declarations $::env(CHECK_NETLIST)]
    if {[llength $declarations] < 10} {
      stop "only [llength $declarations] ports found in $::env(CHECK_NETLIST)"
    }
    set wrapper [file join [file dirname $::env(CHECK_OUT)] ${design}_wrapper.v]
    set file [open $wrapper w]
    puts $file "module ${design}_wrapper ([join [lmap port $declarations {lindex $port 2}] {, }]);"
    foreach port $declarations {
      puts $file "  [join $port { }];"
    }
    puts $file "  $design u_block ([join [lmap port $declarations {format {.%s(%s)} [lindex $port 2] [lindex $port 2]}] {, }]);"
    puts $file "endmodule"
    close $file
    attempt "read_verilog" {read_verilog $wrapper}
    attempt "link_design" {link_design ${design}_wrapper}
    if {[llength [get_cells -quiet u_block]] != 1 || [get_property [get_cells u_block] ref_name] ne $design} {
      stop "the wrapper does not hold the view's cell $design"
    }
  }
  default {
    stop "unknown side"
  }
}
if {$side ne "view"} {
  attempt "read_spef" {read_spef $::env(CHECK_SPEF)}
}

# constraints
# The view carries the block's own delays and clock tree, so it takes only the lines that name
# the clock ports and the ports. The design-wide derates stay, because the view's clock-to-output
# arcs are written without them (its checks hold them already), as a chip applies its own.
set sdc $::env(CHECK_SDC)
if {$side eq "view"} {
  set text [read [set file [open $sdc]]][close $file]
  set boundary [file join [file dirname $::env(CHECK_OUT)] boundary.sdc]
  set file [open $boundary w]
  foreach line [split [string map [list "\\\n" " "] $text] \n] {
    if {[regexp {get_pins|get_cells|get_lib_cells|create_generated_clock|clk_bank|clk_stat} $line]} {
      continue
    }
    puts $file $line
  }
  close $file
  set sdc $boundary
}
set ::clock_tree_built 1
attempt "read_sdc $sdc" {read_sdc $sdc}
set_propagated_clock [all_clocks]

# slack of each port by group
# Unread descriptor and address bits have no path and are left out of their group.
set groups {
  "descriptor inputs" input {desc0_valid desc0_data* desc1_valid desc1_data*}
  "descriptor ready" output {desc0_ready desc1_ready}
  "AHB-Lite inputs" input {hsel haddr* htrans* hwrite hsize* hwdata* hready}
  "hresetn" input {hresetn}
  "AHB-Lite outputs" output {hrdata* hreadyout hresp}
}
set results {}
foreach {group direction patterns} $groups {
  set option [expr {$direction eq "input" ? "-from" : "-to"}]
  set timed 0
  foreach port [get_ports $patterns] {
    foreach check {setup hold} delay {max min} {
      attempt "$group $check" {
        set ends [find_timing_paths $option $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
      }
      foreach end $ends {
        if {[set slack [get_property $end slack]] ne "INF"} {
          lappend results [format "%s|%s|%s|%.4f" $group $check [get_full_name $port] $slack]
          incr timed
        }
      }
    }
  }
  if {!$timed} {
    stop "$group: no port has a path"
  }
}

set file [open $::env(CHECK_OUT) w]
puts $file [join $results \n]
close $file
puts "view check ($side): [llength $results] port checks written to $::env(CHECK_OUT)"
