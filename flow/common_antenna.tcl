# The router's own check counts a diode's area as gate area, and passed nets that OpenROAD's rules,
# which sign-off applies, find over. OpenROAD scans the routed layout, and each pin that it lists gets
# diodes beside it, which raise the ratio that the rule allows. A pin still listed after its diodes
# gets a buffer beside it instead, which leaves the pin a short wire of its own: two diodes left a
# statistics macro's address pin at a ratio of 6,109 against the 4,521 allowed. The long wire then
# ends on the buffer's input, which a further round may give diodes (an AHB-Lite address port in
# release 2.0). A buffer beside such a buffer's input would leave the same wire on the same input
# area, so a buffer of this loop that is listed after its diodes is swapped for a larger one, with
# three times the gate area: with the router's own antenna repair skipped, 900 pins came to this scan,
# and two buffer inputs stayed 1% and 9% over their side-area ratio with two and with four diodes, one
# of them also after a second buffer. Other cells stay locked while the new and swapped cells are
# legalized, and the router then wires the changed nets.
setting ANTENNA_DIODES_PER_PIN 2
setting ANTENNA_BUFFER sky130_fd_sc_hd__buf_4
setting ANTENNA_BUFFER_LARGE sky130_fd_sc_hd__buf_8
set diode_master [[ord::get_db] findMaster $ANTENNA_DIODE]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set large_master [[ord::get_db] findMaster $ANTENNA_BUFFER_LARGE]
set diode_pins {}
for {set round 0} {$round < 6} {incr round} {
  write_def $results/scan.def
  set scan $results/reports/antenna_scan_$round.txt
  exec env SCAN_DEF=$results/scan.def SCAN_REPORT=$scan $::env(OPENROAD) -exit -no_splash -threads 4 \
    [file join [file dirname [info script]] .. scripts antenna_scan.tcl] > $results/antenna_scan_$round.log 2>@1
  file delete $results/scan.def
  set pins {}
  foreach line [split [string trim [read [set file [open $scan]]][close $file]] \n] {
    if {[llength $line] == 2} {
      lappend pins [lindex $line 1]
    }
  }
  puts "antenna scan, round $round: [llength $pins] pins"
  if {![llength $pins]} {
    break
  }

  if {$round == 5} {
    error "antenna scan: [llength $pins] pins still break the rule after diodes and buffers"
  }
  global_route -start_incremental
  set diodes {}
  set buffers 0
  set swapped {}
  foreach pin $pins {
    set plain [string map {\\ ""} $pin]
    set slash [string last / $plain]
    set inst [$block findInst [string range $plain 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} [string range $plain 0 [expr {$slash - 1}]]]]
    }
    if {$inst eq "NULL"} {
      error "antenna scan lists $pin, which the layout does not have"
    }
    set iterm [$inst findITerm [string range $plain [expr {$slash + 1}] end]]
    set box [$iterm getBBox]
    if {$plain in $diode_pins && [string match ${antenna_prefix}antenna_*_buffer* [$inst getName]] \
      && [[$inst getMaster] getName] eq $ANTENNA_BUFFER} {
      foreach pin_term [$inst getITerms] {
        set net [$pin_term getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [set wire [$net getWire]] ne "NULL"} {
          odb::dbWire_destroy $wire
        }
      }
      $inst swapMaster $large_master
      lappend swapped $inst
      continue
    }
    if {$plain in $diode_pins} {
      set wire [[$iterm getNet] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      # a clock gate of the tree is under dont_touch, which would refuse the buffer on its test enable,
      # so the gate is freed for the insertion alone and keeps its cell and place
      set touched [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      set name ${antenna_prefix}antenna_${round}_buffer$buffers
      insert_buffer -buffer_cell $ANTENNA_BUFFER -load_pins [get_pins [string map {[ \\[ ] \\]} $plain]] \
        -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
        -buffer_name $name -net_name ${name}_net
      $inst setDoNotTouch $touched
      incr buffers
      continue
    }
    lappend diode_pins $plain
    for {set index 0} {$index < $ANTENNA_DIODES_PER_PIN} {incr index} {
      set diode [odb::dbInst_create $block $diode_master ${antenna_prefix}antenna_${round}_[llength $diodes]]
      $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
      $diode setPlacementStatus PLACED
      [$diode findITerm DIODE] connect [$iterm getNet]
      lappend diodes $diode
    }
  }
  global_connect
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [string match ${antenna_prefix}antenna_${round}_* [$inst getName]] == 0
        && $inst ni $swapped} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental
  detailed_route -output_drc $results/reports/drc.rpt -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER -verbose 1
  puts "antenna diodes, round $round: [llength $diodes] on [llength $pins] pins, $buffers buffers, [llength $swapped] swapped"
}
