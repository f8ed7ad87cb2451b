set flow [file join [file dirname [file dirname [info script]]] flow]
source [file join $flow settings.tcl]
source [file join $flow timing.tcl]
foreach name {STAGE_INPUT IMAGE_DIR IMAGE_NAME} {
  if {![info exists ::env($name)]} {
    puts stderr "stage pictures: $name is not set"
    exit 2
  }
}
file mkdir $::env(IMAGE_DIR)
set prefix [file join $::env(IMAGE_DIR) $::env(IMAGE_NAME)]

# layout and timing as the route stage reads them
set ::clock_tree_built 1
load_design $::env(STAGE_INPUT)
source $SET_RC_TCL
set_dont_use $DONT_USE_CELLS
foreach mode [dict keys $sdc_files] {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode func
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER $ROUTING_LAYER_ADJUSTMENT

set block [ord::get_db_block]
set units [expr {double([$block getDefUnits])}]
proc microns {box} {
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / $::units}}]
}

# die, rows, cells and nets
# a cell counts as a clock cell where it drives a net of the clock trees
set layout [open $prefix.layout.csv w]
puts $layout [join [list die {} {} [join [microns [$block getDieArea]] ,]] ,]
foreach row [$block getRows] {
  puts $layout [join [list row [$row getName] {} [join [microns [$row getBBox]] ,]] ,]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$inst isPlaced] && [$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    set kind cell
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set kind clock
      }
    }
  } else {
    continue
  }
  puts $layout [join [list $kind [$inst getId] [$inst getName] [join [microns [$inst getBBox]] ,]] ,]
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK RESET SCAN}} {
    continue
  }
  set ids [lmap iterm [$net getITerms] {[$iterm getInst] getId}]
  puts $layout [join [list net [$net getSigType] [$net getName] [join $ids " "]] ,]
}
close $layout

# global route
# an overflow ends global_route with an error, after its report and the
# usage of every gcell are written, so the error is only passed on
set status [catch {
  tee -file $prefix.global_route.log [list global_route -congestion_iterations $GRT_CONGESTION_ITERATIONS -congestion_report_file $prefix.congestion.rpt -verbose]
} message]
if {$status} {
  puts "global route: $message"
}

# capacity and usage of each gcell by layer
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  puts stderr "stage pictures: the global router left no gcell grid"
  exit 1
}
set tech [ord::get_db_tech]
set layers {}
set first [[$tech findLayer $MIN_ROUTING_LAYER] getRoutingLevel]
set last [[$tech findLayer $MAX_ROUTING_LAYER] getRoutingLevel]
for {set level $first} {$level <= $last} {incr level} {
  lappend layers [$tech findRoutingLayer $level]
}
set xs [concat [$grid getGridX] [[$block getDieArea] xMax]]
set ys [concat [$grid getGridY] [[$block getDieArea] yMax]]
set gcells [open $prefix.gcells.csv w]
set header {x0 y0 x1 y1}
foreach layer $layers {
  set direction [string tolower [string index [$layer getDirection] 0]]
  lappend header [$layer getName]_${direction}_capacity [$layer getName]_${direction}_usage
}
puts $gcells [join $header ,]
set total 0
for {set column 0} {$column < [llength $xs] - 1} {incr column} {
  set x0 [expr {[lindex $xs $column] / $units}]
  set x1 [expr {[lindex $xs [expr {$column + 1}]] / $units}]
  for {set row 0} {$row < [llength $ys] - 1} {incr row} {
    set values [list $x0 [expr {[lindex $ys $row] / $units}] $x1 [expr {[lindex $ys [expr {$row + 1}]] / $units}]]
    foreach layer $layers {
      set usage [$grid getUsage $layer $column $row]
      lappend values [$grid getCapacity $layer $column $row] $usage
      set total [expr {$total + $usage}]
    }
    puts $gcells [join $values ,]
  }
}
close $gcells
if {$total == 0} {
  puts stderr "stage pictures: the gcell grid holds no usage"
  exit 1
}
puts "stage pictures: $prefix.layout.csv, $prefix.gcells.csv"
