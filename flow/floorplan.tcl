source [file join [file dirname [info script]] settings.tcl]
set results $::env(RESULTS_DIR)
file mkdir $results

# run-time copies of the macro LEFs
# the kit's macro LEFs carry no antenna data, so each input pin gets a gate area, without which the
# router's antenna repair cannot see the nets into the macros
set macro_lefs {}
foreach lef $::env(MACRO_LEFS) {
  set text [read [set file [open $lef]]][close $file]
  regsub -all {DIRECTION INPUT ;} $text "DIRECTION INPUT ;\n      ANTENNAGATEAREA 0.06 ;" text
  lappend macro_lefs [set copy $results/[file tail $lef]]
  puts -nonewline [set file [open $copy w]] $text
  close $file
}

# netlist
read_lef $::env(LAYOUT_TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $macro_lefs {
  read_lef $lef
}
read_verilog $::env(STAGE_INPUT)
link_design $::env(DESIGN)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# macros by master and hierarchy
set cell_area 0.0
set bank_macros [dict create]
set stat_macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    continue
  }
  set name [$inst getName]
  switch -glob [$master getName] {
    *_32x256_* {
      if {![regexp {(?:bank|engine)[^./]*?(\d+)} $name -> bank]} {
        error "macro $name names no bank"
      }
      dict lappend bank_macros $bank $inst
    }
    *_32x512_* {
      regexp {(\d+)} $name -> index
      lappend stat_macros [list $index $inst]
    }
    default {
      error "macro $name of [$master getName] has no place in the floorplan"
    }
  }
}
set stat_macros [lmap pair [lsort -integer -index 0 $stat_macros] {lindex $pair 1}]
if {[dict size $bank_macros] != 4 || [llength $stat_macros] != 2} {
  error "the floorplan is drawn for four banks of three macros and two statistics macros"
}

# third macro of each bank
set edge_macros [dict create]
set third_macros [dict create]
dict for {bank insts} $bank_macros {
  if {[llength $insts] != 3} {
    error "bank $bank has [llength $insts] macros, not 3"
  }
  set insts [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts]
  set third [lindex $insts end]
  foreach inst $insts {
    if {[string match -nocase *head* [$inst getName]]} {
      set third $inst
    }
  }
  dict set third_macros $bank $third
  dict set edge_macros $bank [lsearch -all -inline -not -exact $insts $third]
}

set bank_master [[lindex [dict get $bank_macros 0] 0] getMaster]
set stat_master [[lindex $stat_macros 0] getMaster]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
set stat_width [expr {double([$stat_master getWidth]) / $dbu}]
set stat_height [expr {double([$stat_master getHeight]) / $dbu}]

# outline and macro sites
set edge 40.0
set spacing 50.0
set halo $MACRO_BLOCKAGE_HALO
set ratio [expr {1.0 / $CORE_ASPECT_RATIO}]

foreach lib [[ord::get_db] getLibs] {
  if {[set tech_site [$lib findSite $PLACE_SITE]] ne "NULL"} {
    break
  }
}
set site_width [expr {double([$tech_site getWidth]) / $dbu}]
set row_height [expr {double([$tech_site getHeight]) / $dbu}]
set margin_x [expr {ceil($CORE_MARGIN / $site_width) * $site_width}]
set margin_y [expr {ceil($CORE_MARGIN / $row_height) * $row_height}]

# only R0 and MX are used, since a turned macro would lay its met4 supply bars along the met5 straps
proc facing {master side} {
  set sum 0.0
  set count 0
  foreach mterm [$master getMTerms] {
    if {[string match dout1* [$mterm getName]]} {
      set box [$mterm getBBox]
      set sum [expr {$sum + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
  }
  set read_north [expr {$sum / $count > [$master getHeight] / 2.0}]
  return [expr {($side eq "north") == $read_north ? "R0" : "MX"}]
}

# the top edge of every macro lies 0.8 um above a multiple of 6.9 um, where its pins meet the global
# routing grid cleanly
proc top_grid {top direction} {
  set steps [expr {($top - 0.8) / 6.9}]
  set steps [expr {$direction eq "up" ? ceil($steps) : $direction eq "down" ? floor($steps) : round($steps)}]
  return [expr {$steps * 6.9 + 0.8}]
}

proc site {inst x top direction side} {
  global site_width dbu
  set master [$inst getMaster]
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  set x [expr {round($x / $site_width) * $site_width}]
  set y [expr {[top_grid $top $direction] - $height}]
  return [list $inst $x $y [expr {$x + $width}] [expr {$y + $height}] [facing $master $side]]
}

# rows of a set of regions, spans of one row height merged
proc region_rows {regions y0 x0 core_height} {
  global row_height site_width
  set rows {}
  for {set index 0} {$index < round($core_height / $row_height)} {incr index} {
    set bottom [expr {$y0 + $index * $row_height}]
    set spans {}
    foreach {name box} $regions {
      lassign $box left low right high
      if {$bottom >= $low - 1e-6 && $bottom + $row_height <= $high + 1e-6} {
        lappend spans [list $left $right]
      }
    }
    set merged {}
    foreach span [lsort -real -index 0 $spans] {
      if {[llength $merged] && [lindex $merged end 1] >= [lindex $span 0] - 1e-6} {
        lset merged end 1 [expr {max([lindex $merged end 1], [lindex $span 1])}]
      } else {
        lappend merged $span
      }
    }
    foreach span $merged {
      set first [expr {int(ceil(([lindex $span 0] - $x0) / $site_width - 1e-6))}]
      set last [expr {int(floor(([lindex $span 1] - $x0) / $site_width + 1e-6))}]
      if {$last > $first} {
        lappend rows [list $index $first [expr {$last - $first}]]
      }
    }
  }
  return $rows
}

proc row_area {rows} {
  global site_width row_height
  set sites 0
  foreach row $rows {
    incr sites [lindex $row 2]
  }
  return [expr {$sites * $site_width * $row_height}]
}

# outline
# the largest 1.6:1 die within the outline goal, on the site and row grid
proc core_height_of {core_width} {
  global margin_x margin_y ratio row_height
  set die_width [expr {$core_width + 2 * $margin_x}]
  return [expr {round(($die_width / $ratio - 2 * $margin_y) / $row_height) * $row_height}]
}
proc die_area_of {core_width} {
  global margin_x margin_y
  return [expr {($core_width + 2 * $margin_x) * ([core_height_of $core_width] + 2 * $margin_y)}]
}
set sites_across [expr {int(sqrt($DIE_AREA_LIMIT * $ratio) / $site_width)}]
while {[die_area_of [expr {$sites_across * $site_width}]] > $DIE_AREA_LIMIT} {
  incr sites_across -1
}
set core_width [expr {$sites_across * $site_width}]
set core_height [core_height_of $core_width]
set x0 $margin_x
set y0 $margin_y
set x1 [expr {$x0 + $core_width}]
set y1 [expr {$y0 + $core_height}]

# macro rows
# The edge rows spread their free width equally over four gaps, which carry the wires of the pins
# that face the core edge and of the ports. EDGE_ROW_READ turns their read ports toward the bands
# or toward the core edge.
set edge_gap [expr {($core_width - 2 * $edge - 5 * $bank_width) / 4}]
if {$edge_gap < $spacing} {
  error [format "the edge rows leave gaps of %.2f um in a core %.2f um wide" $edge_gap $core_width]
}
set sites {}
set toward_edge [expr {$EDGE_ROW_READ eq "edge"}]
foreach {banks top direction side} [list \
    {0 1} [expr {$y0 + $edge + $bank_height}] up [expr {$toward_edge ? "south" : "north"}] \
    {2 3} [expr {$y1 - $edge}] down [expr {$toward_edge ? "north" : "south"}]] {
  set x [expr {$x0 + $edge}]
  foreach inst [concat [dict get $edge_macros [lindex $banks 0]] [list [dict get $third_macros [lindex $banks 0]]] [dict get $edge_macros [lindex $banks 1]]] {
    lappend sites [site $inst $x $top $direction $side]
    set x [expr {$x + $bank_width + $edge_gap}]
  }
}

# middle row
# statistics macros west, the third macros of banks 1 and 3 east, each write port toward its own band
# and the read port, with its data outputs and only two or three inputs, toward the other band
set middle_gap [expr {($core_width - $edge - $WEST_ZONE - 2 * $stat_width - 2 * $bank_width) / 3}]
if {$middle_gap < $spacing} {
  error [format "the middle row leaves gaps of %.2f um" $middle_gap]
}
set top [top_grid [expr {($y0 + $y1 + $stat_height) / 2}] nearest]
set x [expr {$x0 + $WEST_ZONE}]
foreach inst $stat_macros side {north south} {
  lappend sites [site $inst $x $top nearest $side]
  set x [expr {$x + $stat_width + $middle_gap}]
}
set top [expr {$top - ($stat_height - $bank_height) / 2}]
foreach bank {1 3} side {north south} {
  lappend sites [site [dict get $third_macros $bank] $x $top nearest $side]
  set x [expr {$x + $bank_width + $middle_gap}]
}

set south [lrange $sites 0 4]
set north [lrange $sites 5 9]
set middle [lrange $sites 10 13]
set south_top [expr {[lindex $south 0 4] + $halo}]
set north_bottom [expr {[lindex $north 0 2] - $halo}]
set middle_bottom [expr {[tcl::mathfunc::min {*}[lmap site $middle {lindex $site 2}]] - $halo}]
set middle_top [expr {[tcl::mathfunc::max {*}[lmap site $middle {lindex $site 4}]] + $halo}]
set zone_east [expr {[lindex $middle 0 1] - $halo}]

# pin strips
# A strip of rows along the outer side of each edge row holds the buffers of the macro inputs that
# face the core edge and, in the south, the clock generator beside the clk_core pin. Without the
# buffers, the last wire to such a pin runs along the macro on met4 and breaks the antenna rule.
set strip_top [expr {$y0 + floor(([lindex $south 0 2] - $halo - $y0) / $row_height + 1e-6) * $row_height}]
set strip_bottom [expr {$y0 + ceil(([lindex $north 0 4] + $halo - $y0) / $row_height - 1e-6) * $row_height}]
set strips [dict create \
  south_strip [list $x0 [expr {$strip_top - $STRIP_ROWS * $row_height}] $x1 $strip_top] \
  north_strip [list $x0 $strip_bottom $x1 [expr {$strip_bottom + $STRIP_ROWS * $row_height}]]]

# south entry
# The gap that the clock, reset and test pins enter through has rows from the strip up to the band, so
# that the clock trunks leave the generator through buffers and not through one long wire.
set middle_x [expr {($x0 + $x1) / 2}]
set entry {}
foreach left [lrange $south 0 end-1] right [lrange $south 1 end] {
  set gap [list [lindex $left 3] [lindex $right 1]]
  set key [expr {2 * round(abs(([lindex $gap 0] + [lindex $gap 1]) / 2 - $middle_x)) + ([lindex $gap 0] < $middle_x)}]
  if {$entry eq "" || $key < [lindex $entry 0]} {
    set entry [list $key $gap]
  }
}
lassign [lindex $entry 1] entry_left entry_right
set strips [dict merge $strips [dict create south_entry \
  [list [expr {$entry_left + $halo}] [expr {$strip_top - $STRIP_ROWS * $row_height}] [expr {$entry_right - $halo}] $south_top]]]

# pin channels
# Rows are taken off the band edges that face macro pins, one at a time around the four edges, until
# the rows hold the cells at the target utilization. The channels they leave carry the wires from the
# macro pins into the bands, where the queues would otherwise pack against the keep-outs.
proc plan_regions {channel_rows} {
  global x0 x1 zone_east south_top north_bottom middle_bottom middle_top row_height
  set cut {0 0 0 0}
  for {set index 0} {$index < $channel_rows} {incr index} {
    lset cut [expr {$index % 4}] [expr {[lindex $cut [expr {$index % 4}]] + 1}]
  }
  lassign [lmap rows $cut {expr {$rows * $row_height}}] south_low south_high north_low north_high
  return [dict create \
    west_zone [list $x0 $south_top $zone_east $north_bottom] \
    south_band [list $zone_east [expr {$south_top + $south_low}] $x1 [expr {$middle_bottom - $south_high}]] \
    north_band [list $zone_east [expr {$middle_top + $north_low}] $x1 [expr {$north_bottom - $north_high}]]]
}
set target_area [expr {$cell_area * 100.0 / $CORE_UTILIZATION}]
set channel_rows 0
while {[row_area [region_rows [dict merge [plan_regions $channel_rows] $strips] $y0 $x0 $core_height]] > $target_area} {
  incr channel_rows
}
set regions [plan_regions $channel_rows]
set plan [dict create core [list $x0 $y0 $x1 $y1] sites $sites regions $regions strips $strips \
  rows [region_rows $regions $y0 $x0 $core_height] strip_rows [region_rows $strips $y0 $x0 $core_height] \
  all_rows [region_rows [dict merge $regions $strips] $y0 $x0 $core_height]]

lassign [dict get $plan core] x0 y0 x1 y1
set die_width [expr {$x1 + $margin_x}]
set die_height [expr {$y1 + $margin_y}]
initialize_floorplan -site $PLACE_SITE -die_area [list 0 0 $die_width $die_height] -core_area [list $x0 $y0 $x1 $y1]
make_tracks

foreach site [dict get $plan sites] {
  lassign $site inst x y - - orient
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

set orients [dict create]
foreach row [$block getRows] {
  dict set orients [lindex [$row getOrigin] 1] [$row getOrient]
  odb::dbRow_destroy $row
}
foreach row [dict get $plan all_rows] {
  lassign $row index first count
  set x [expr {round(($x0 + $first * $site_width) * $dbu)}]
  set y [expr {round(($y0 + $index * $row_height) * $dbu)}]
  odb::dbRow_create $block ROW_${index}_$first $tech_site $x $y [dict get $orients $y] HORIZONTAL $count [$tech_site getWidth]
}

set free [row_area [dict get $plan all_rows]]
puts [format "outline: die %.2f x %.2f um (%.3f:1), core %.2f x %.2f um" \
  $die_width $die_height [expr {$die_width / $die_height}] [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
puts [format "cells %.0f um2, rows %.0f um2, utilization %.1f%%" $cell_area $free [expr {100 * $cell_area / $free}]]
puts [format "pin strips: rows %.0f um2, pin channels: %d rows, edge row gaps %.2f um, middle row gaps %.2f um" \
  [row_area [dict get $plan strip_rows]] $channel_rows $edge_gap $middle_gap]
dict for {name box} [dict merge [dict get $plan regions] [dict get $plan strips]] {
  lassign $box left low right high
  puts [format "region %-14s %8.2f %8.2f %8.2f %8.2f" $name $left $low $right $high]
}

# taps and pins
tapcell -distance 14 -tapcell_master $TAP_CELL_NAME
source [file join [file dirname [info script]] pins.tcl]

write_db $results/$::env(DESIGN).odb
write_def $results/$::env(DESIGN).def
