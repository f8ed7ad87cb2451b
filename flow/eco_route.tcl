source [file join [file dirname [info script]] settings.tcl]
set results $::env(RESULTS_DIR)
file mkdir $results/reports

# scratch session: every net but the changed ones is special wiring here, so only they are routed
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEF_COPIES) {
  read_lef $lef
}
read_def $::env(ECO_SCRATCH_DEF)
set block [ord::get_db_block]

set routed {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    lappend routed [$net getName]
  }
}
puts "eco route: [llength $routed] nets to route"

# the clock leaf keeps the tree's layers
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER $ROUTING_LAYER_ADJUSTMENT

# the held wiring takes most of the capacity, so congestion is expected and the detailed router decides
global_route -allow_congestion -congestion_report_file $results/reports/congestion.rpt -verbose
detailed_route -output_drc $results/reports/drc.rpt -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER -verbose 1

set file [open $results/reports/drc.rpt]
set lines [split [read $file] \n]
close $file
set violations [llength [lsearch -all $lines "violation type:*"]]
set antennas [check_antennas -report_file $results/reports/antenna.rpt]
set summary [open $results/reports/route.txt w]
puts $summary "nets routed: [llength $routed]"
puts $summary "router violations: $violations"
puts $summary "antenna violations: $antennas"
close $summary
puts "eco route: $violations router violations, $antennas antenna violations"

write_def $results/scratch_routed.def
