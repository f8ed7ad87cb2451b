source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] timing.tcl]
set results $::env(RESULTS_DIR)
file mkdir $results/reports

set ::clock_tree_built 1
load_design $results/patched.odb
set block [ord::get_db_block]

# final checks, on the spliced wiring as it will be drawn
# They repeat those of the base's final stage, whose script stays frozen with the base, so the two
# share no file.
set violations [detailed_route -check_only -output_drc $results/reports/drc.rpt]
set antennas [check_antennas -report_file $results/reports/antenna.rpt]
set faults [check_wiring]
report_design_area > $results/reports/area.rpt
set file [open $results/reports/drc.rpt]
set count [llength [lsearch -all [split [read $file] \n] "violation type:*"]]
close $file
set summary [open $results/reports/checks.txt w]
puts $summary "router violations: $count"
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

foreach mode [dict keys $sdc_files] {
  set_mode $mode
  set report $results/reports/final.$mode.constraints.rpt
  set file [open $report w]
  puts $file "mode $mode"
  close $file
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks >> $report
}
set_mode func

write_db $results/$::env(DESIGN).odb
write_def $results/$::env(DESIGN).def
setting FILL_CELLS {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
write_verilog -remove_cells $FILL_CELLS $results/$::env(DESIGN).v
dict for {mode sdc} $sdc_files {
  write_sdc -mode $mode $results/$::env(DESIGN).$mode.sdc
}

# a trial kept with open nets has no parasitics to give
if {[info exists ::env(ECO_KEEP_VIOLATIONS)] && ($count > 0 || $faults > 0)} {
  puts "eco final: $count router violations and $faults wiring faults kept for measurement, no parasitics"
  exit 0
}

# parasitics by corner, with the technology LEF's via resistances as the base's final stage takes them
set text [read [set file [open $::env(TECH_LEF)]]][close $file]
foreach {- layer ohms} [regexp -all -inline {LAYER (\w+)\s+TYPE CUT ;.*?RESISTANCE ([\d.]+) ;.*?END \1} $text] {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
set corners [dict create ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min]
dict for {corner rc} $corners {
  extract_parasitics -ext_model_file $::env(RC_RULES_DIR)/rules.openrcx.sky130A.$rc.calibre
  write_spef $results/$::env(DESIGN).$corner.spef
}

foreach mode [dict keys $sdc_files] {
  read_spef -corner ${mode}_slow $results/$::env(DESIGN).ss_100C_1v60.spef
  read_spef -corner ${mode}_fast $results/$::env(DESIGN).ff_n40C_1v95.spef
}
write_reports $results/reports/final
