source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] timing.tcl]
set results $::env(RESULTS_DIR)
file mkdir $results/reports

set ::clock_tree_built 1
load_design $::env(STAGE_INPUT)
set block [ord::get_db_block]

# fill
# The keep-outs beside the spare cells end here, since the fill must take every free site.
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}
setting FILL_CELLS {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
filler_placement $FILL_CELLS
global_connect
check_placement -verbose

# final checks
set violations [detailed_route -check_only -output_drc $results/reports/drc.rpt]
set antennas [check_antennas -report_file $results/reports/antenna.rpt]
set faults [check_wiring]
report_design_area > $results/reports/area.rpt
set summary [open $results/reports/checks.txt w]
puts $summary "router violations: [llength [split [string trim [read [set file [open $results/reports/drc.rpt]]][close $file]] \n]]"
puts $summary "antenna violations: $antennas"
puts $summary "wiring faults: $faults"
close $summary

# supply pins off the grid
set supply [open $results/reports/supply.rpt w]
set checked 0
set missing 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    incr checked
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne $type} {
      incr missing
      puts $supply "[$inst getName] [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "none" : [$net getName]}]"
    }
  }
}
puts $supply "supply pins: $checked checked, $missing off the grid"
close $supply

# constraint gaps by mode
foreach mode [dict keys $sdc_files] {
  set_mode $mode
  set report $results/reports/final.$mode.constraints.rpt
  set file [open $report w]
  puts $file "mode $mode"
  close $file
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks >> $report
}
set_mode func

# the database and DEF are written ahead of extraction, which drops the router's patches
write_db $results/$::env(DESIGN).odb
write_def $results/$::env(DESIGN).def
write_verilog -remove_cells $FILL_CELLS $results/$::env(DESIGN).v
dict for {mode sdc} $sdc_files {
  write_sdc -mode $mode $results/$::env(DESIGN).$mode.sdc
}

# parasitics by corner
# The kit's extraction rules hold no via resistance, so the cuts take the values of the technology LEF
# in place of those that the estimates set.
set text [read [set file [open $::env(TECH_LEF)]]][close $file]
foreach {- layer ohms} [regexp -all -inline {LAYER (\w+)\s+TYPE CUT ;.*?RESISTANCE ([\d.]+) ;.*?END \1} $text] {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
set rules_dir $::env(RC_RULES_DIR)
set corners [dict create ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min]
dict for {corner rc} $corners {
  extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rc.calibre
  write_spef $results/$::env(DESIGN).$corner.spef
}

# timing on the extracted parasitics
foreach mode [dict keys $sdc_files] {
  read_spef -corner ${mode}_slow $results/$::env(DESIGN).ss_100C_1v60.spef
  read_spef -corner ${mode}_fast $results/$::env(DESIGN).ff_n40C_1v95.spef
}
write_reports $results/reports/final
