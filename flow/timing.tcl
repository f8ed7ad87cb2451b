# libraries, layout and constraints, with a scene for each mode and corner
proc load_design {odb} {
  global sdc_files
  foreach lib [concat $::env(CELL_LIB) $::env(FAST_CELL_LIB) $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
  read_db $odb
  set sdc_files [dict create func $::env(SDC_FILE) shift $::env(SHIFT_SDC_FILE)]
  dict for {mode sdc} $sdc_files {
    read_sdc -mode $mode $sdc
    define_scene ${mode}_slow -mode $mode -liberty [concat $::env(CELL_LIB) $::env(MACRO_LIBS)]
    define_scene ${mode}_fast -mode $mode -liberty [concat $::env(FAST_CELL_LIB) $::env(MACRO_LIBS)]
  }

  # The flow leaves scan_en free in shift mode, so that repair sees its buffer tree and the shift
  # paths into the enable pins. Sign-off holds it by case analysis in both modes.
  set_mode shift
  unset_case_analysis [get_ports scan_en]
  set_mode func
}

# timing, limits and area of a stage, by scene
proc write_reports {prefix} {
  file mkdir [file dirname $prefix]
  set summary [open $prefix.summary w]
  puts $summary [format "%-12s %10s %12s %10s %12s" scene setup_wns setup_tns hold_wns hold_tns]
  foreach scene [get_scenes *] {
    set name [get_name $scene]
    report_checks -scenes $name -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 3 > $prefix.$name.setup.rpt
    report_checks -scenes $name -path_delay min -group_path_count 1 -fields {slew cap fanout} -digits 3 > $prefix.$name.hold.rpt
    report_check_types -scenes $name -max_delay -min_delay -recovery -removal -digits 3 > $prefix.$name.groups.rpt
    report_check_types -scenes $name -max_slew -max_capacitance -max_fanout -violators > $prefix.$name.limits.rpt
    report_clock_latency -scenes $name -digits 3 > $prefix.$name.latency.rpt
    set values [lmap side {max max min min} kind {worst total worst total} {
      expr {1e9 * [expr {$kind eq "worst" ? [sta::worst_slack_scene $scene $side] : [sta::total_negative_slack_scene_cmd $scene $side]}]}
    }]
    puts $summary [format "%-12s %10.3f %12.3f %10.3f %12.3f" $name {*}$values]
  }
  close $summary
  report_design_area > $prefix.area.rpt
  set file [open $prefix.summary]
  puts [read $file]
  close $file
}
