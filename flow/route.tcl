source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] timing.tcl]
set results $::env(RESULTS_DIR)
file mkdir $results/reports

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
set_placement_padding -masters $PADDED_MASTERS -left 1 -right 1

# global route
# an overflow stops the stage here
global_route -congestion_report_file $results/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
write_reports $results/reports/global_route

# antennas and timing on the global routes
setting ANTENNA_DIODE sky130_fd_sc_hd__diode_2
setting ANTENNA_RATIO_MARGIN 30
setting SETUP_SLACK_MARGIN 0.0
setting HOLD_SLACK_MARGIN 0.15
setting SLEW_MARGIN 15
setting CAP_MARGIN 15
repair_antennas $ANTENNA_DIODE -ratio_margin $ANTENNA_RATIO_MARGIN
global_route -start_incremental
repair_design -slew_margin $SLEW_MARGIN -cap_margin $CAP_MARGIN
repair_timing -setup -setup_margin $SETUP_SLACK_MARGIN
repair_timing -hold -hold_margin $HOLD_SLACK_MARGIN
detailed_placement
global_route -end_incremental
check_placement -verbose
estimate_parasitics -global_routing
write_reports $results/reports/repaired

# detailed route
detailed_route -output_drc $results/reports/drc.rpt -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER -verbose 1
set antennas [check_antennas -report_file $results/reports/antenna.rpt]
puts "antenna violations: $antennas"

# antennas by sign-off's rules
# The router's own check counts a diode's area as gate area, and passed nets that OpenROAD's rules,
# which sign-off applies, find over. OpenROAD scans the routed layout, and each pin that it lists gets
# diodes beside it, which raise the ratio that the rule allows. Other cells stay locked while the
# diodes are legalized, and the router then wires the changed nets.
setting ANTENNA_DIODES_PER_PIN 2
set diode_master [[ord::get_db] findMaster $ANTENNA_DIODE]
set block [ord::get_db_block]
for {set round 0} {$round < 2} {incr round} {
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

  global_route -start_incremental
  set diodes {}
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
    for {set index 0} {$index < $ANTENNA_DIODES_PER_PIN} {incr index} {
      set diode [odb::dbInst_create $block $diode_master antenna_${round}_[llength $diodes]]
      $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
      $diode setPlacementStatus PLACED
      [$diode findITerm DIODE] connect [$iterm getNet]
      lappend diodes $diode
    }
  }
  global_connect
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [string match antenna_${round}_* [$inst getName]] == 0} {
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
  puts "antenna diodes, round $round: [llength $diodes] on [llength $pins] pins"
}
check_placement -verbose

write_db $results/$::env(DESIGN).odb
write_def $results/$::env(DESIGN).def
