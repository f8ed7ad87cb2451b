set top $::env(DESIGN)
set out_dir $::env(SYNTH_DIR)

# libraries, the macros last since the first file sets the units
read_liberty $::env(CELL_LIB)
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF) $::env(CELL_LEF) {*}$::env(MACRO_LEFS)

# clock cells, delay lines, probes and power cells are for the tree and the
# flow, scan flops come in at the scan swap, and enable flops would need the
# slower scan twin. cells that the RTL instantiates stay all the same.
set_dont_use {
  sky130_fd_sc_hd__clkbuf_* sky130_fd_sc_hd__clkinv_* sky130_fd_sc_hd__clkinvlp_*
  sky130_fd_sc_hd__clkdlybuf4s* sky130_fd_sc_hd__dlygate4sd* sky130_fd_sc_hd__dlymetal6s*
  sky130_fd_sc_hd__dlclkp_* sky130_fd_sc_hd__sdlclkp_*
  sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__macro_sparecell sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf*
  sky130_fd_sc_hd__edfx*
}

# design
read_rtl -top $top {*}$::env(RTL_FILES)
set_thread_count $::env(THREADS)
set_design_rules -same_polarity

# every register of the RTL keeps its cell and name, so that the RTL check
# of sign-off can pair them; this must come before the design is linked
set_register_policy keep
set_keep_registers

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# synthesis aims 1.5 ns inside the core period, which placement, scan flops
# and the clock tree spend on the one-cycle queue match
set_clock_uncertainty -setup [expr {0.3 + $::env(SYNTH_CORE_MARGIN)}] [get_clocks clk_core]

# the clock roots are balanced cell for cell, and the core root's mux has a
# tied select, so none of them may be merged or removed
set_dont_touch [get_cells {u_clock_gen.u_core_delay u_clock_gen.u_bank_delay u_clock_gen.u_stat_delay u_clock_gen.u_core_mux.u_mux2 u_clock_gen.u_bank_mux.u_mux2 u_clock_gen.u_stat_mux.u_mux2}]

synthesize -stages $out_dir/stages

# results
report_results > $out_dir/results.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_cell_usage > $out_dir/usage.txt
write_netlist $out_dir/$top.v

# worst setup slack by capturing clock, with ideal clocks
set report [open $out_dir/slack.txt w]
puts $report [format "%-10s %10s %10s" clock endpoints slack_ns]
foreach clock [all_clocks] {
  set ends [all_registers -clock $clock -data_pins]
  set worst [tcl::mathfunc::min {*}[lmap pin $ends {get_property $pin slack_max}]]
  puts $report [format "%-10s %10d %10.3f" [get_name $clock] [llength $ends] $worst]
}
close $report

# cells by unit
# registers, macros and instantiated cells keep their unit in their names.
# other logic goes to the first unit, in name order, whose inputs it reaches,
# and what reaches only ports is counted under the top.
set unit_cells [dict create]
set loose {}
foreach cell [get_cells *] {
  if {[regexp {^((?:[^.]+\.)*?u_[^.]+)\.} [get_name $cell] -> unit]} {
    dict lappend unit_cells $unit $cell
  } else {
    dict set loose [get_name $cell] 1
  }
}

set report [open $out_dir/cells.txt w]
puts $report [format "%-24s %8s %8s %8s" unit named logic total]
set total 0
foreach unit [lsort [dict keys $unit_cells]] {
  set own [dict get $unit_cells $unit]
  set inputs [get_pins -of_objects $own -filter "direction == input"]
  set logic 0
  foreach cell [get_fanin -to $inputs -only_cells] {
    if {[dict exists $loose [get_name $cell]]} {
      dict unset loose [get_name $cell]
      incr logic
    }
  }
  set count [expr {[llength $own] + $logic}]
  incr total $count
  puts $report [format "%-24s %8d %8d %8d" $unit [llength $own] $logic $count]
}
incr total [dict size $loose]
puts $report [format "%-24s %8s %8d %8d" top - [dict size $loose] [dict size $loose]]
puts $report [format "%-24s %8s %8s %8d" total - - $total]
close $report
