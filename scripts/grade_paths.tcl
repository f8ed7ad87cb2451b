foreach name {GRADE_LIBS GRADE_ODB GRADE_PARASITICS GRADE_SDC GRADE_CHECK GRADE_OUT} {
  if {![info exists ::env($name)]} {
    puts stderr "grade paths: $name is not set"
    exit 2
  }
}
set check $::env(GRADE_CHECK)
if {$check ni {max min}} {
  puts stderr "grade paths: GRADE_CHECK is $check, not max or min"
  exit 2
}
set out $::env(GRADE_OUT)
set slack_limit [expr {[info exists ::env(GRADE_SLACK_LIMIT)] ? $::env(GRADE_SLACK_LIMIT) : 0.0}]
set path_limit [expr {[info exists ::env(GRADE_PATH_LIMIT)] ? $::env(GRADE_PATH_LIMIT) : 100000}]
file mkdir $out

# layout and parasitics
foreach lib $::env(GRADE_LIBS) {
  read_liberty $lib
}
read_db $::env(GRADE_ODB)

# GRADE_PARASITICS=placement times a placed layout on the flow's placement estimate, with ideal
# clocks until the tree is built (GRADE_CLOCKS=propagated)
set parasitics $::env(GRADE_PARASITICS)
if {$parasitics eq "placement"} {
  source $::env(GRADE_RC_TCL)
  estimate_parasitics -placement
} elseif {$parasitics eq "extract"} {
  # a routed stage on the flow's own extraction, with the cut resistances of the technology LEF
  set text [read [set file [open $::env(GRADE_TECH_LEF)]]][close $file]
  foreach {- layer ohms} [regexp -all -inline {LAYER (\w+)\s+TYPE CUT ;.*?RESISTANCE ([\d.]+) ;.*?END \1} $text] {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  extract_parasitics -ext_model_file $::env(GRADE_RC_RULES)
  write_spef $out/extracted.spef
  read_spef $out/extracted.spef
} elseif {[catch {read_spef $parasitics} message]} {
  puts stderr "grade paths: the parasitics are unreadable: $message"
  exit 1
}
set propagated [expr {[info exists ::env(GRADE_CLOCKS)] && $::env(GRADE_CLOCKS) eq "propagated"}]
set ::clock_tree_built $propagated
read_sdc $::env(GRADE_SDC)
if {$propagated} {
  set_propagated_clock [all_clocks]
}

# totals over every endpoint
set worst [sta::worst_slack_cmd $check]
set total [sta::total_negative_slack_cmd $check]
set violators [sta::endpoint_violation_count $check]
set summary [open $out/summary.txt w]
puts $summary [format "check %s" $check]
puts $summary [format "wns_ns %.4f" [expr {1e9 * $worst}]]
puts $summary [format "tns_ns %.4f" [expr {1e9 * $total}]]
puts $summary [format "violating_endpoints %d" $violators]
close $summary

# every endpoint below the limit, its worst path each
set fields {input_pins slew cap net}
report_checks -path_delay $check -format json -fields $fields -group_path_count $path_limit \
  -endpoint_path_count 1 -slack_max $slack_limit > $out/paths.json

# worst path of each path group
report_checks -path_delay $check -format json -fields $fields -group_path_count 1 > $out/groups.json

# worst paths into and out of the macros, by path group
set macros [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"]
if {![llength $macros]} {
  puts stderr "grade paths: no SRAM macro found"
  exit 1
}
report_checks -path_delay $check -format json -fields $fields -group_path_count 1 \
  -to [get_pins -of_objects $macros -filter "direction == input"] > $out/macro_inputs.json
report_checks -path_delay $check -format json -fields $fields -group_path_count 1 \
  -from $macros > $out/macro_outputs.json

# worst paths of the descriptor lanes
report_checks -path_delay $check -format json -fields $fields -group_path_count 1 \
  -from [get_ports {desc0_valid desc0_data* desc1_valid desc1_data*}] > $out/descriptor_inputs.json
report_checks -path_delay $check -format json -fields $fields -group_path_count 1 \
  -to [get_ports {desc0_ready desc1_ready}] > $out/ready_outputs.json
puts "grade paths: [llength $macros] macros, worst [format %.3f [expr {1e9 * $worst}]] ns, $violators violating endpoints"

# cell centres and pin positions of every signal net, for the detours of a routed layout
if {[info exists ::env(GRADE_LAYOUT_DUMP)]} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set dump [open $::env(GRADE_LAYOUT_DUMP) w]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    puts $dump [format "I\t%s\t%s\t%.3f\t%.3f" [$inst getName] [[$inst getMaster] getName] \
      [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]]
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK RESET SCAN} || [$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      lappend pins [format "%.3f,%.3f" [expr {$x / $dbu}] [expr {$y / $dbu}]]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend pins [format "%.3f,%.3f" [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]]
    }
    puts $dump "N\t[$net getName]\t[$net getSigType]\t[join $pins { }]"
  }
  close $dump
}
