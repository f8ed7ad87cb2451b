source [file join [file dirname [info script]] settings.tcl]
set results $::env(RESULTS_DIR)
file mkdir $results/reports

# scratch session: every net but the changed ones is special wiring here, so only they are routed
read_lef $::env(LAYOUT_TECH_LEF)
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

# The router also reports spacing between held nets, whose shapes it reads as special wiring and which
# it cannot move, so only violations that name a routed net count. While one is left the router runs
# again on the wires it has, up to three times.
proc own_violations {report nets} {
  set file [open $report]
  set lines [split [read $file] \n]
  close $file
  set total 0
  set own 0
  foreach line $lines {
    if {[string match "violation type:*" $line]} {
      incr total
    } elseif {[regexp {^\s*srcs:(.*)$} $line - sources]} {
      foreach source [regexp -all -inline {net:(\S+)} $sources] {
        if {[string range $source 0 3] eq "net:" && [string range $source 4 end] in $nets} {
          incr own
          break
        }
      }
    }
  }
  list $total $own
}

for {set round 1} {$round <= 3} {incr round} {
  detailed_route -output_drc $results/reports/drc.rpt -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER -verbose 1
  lassign [own_violations $results/reports/drc.rpt $routed] violations own
  puts "eco route: round $round, $own violations on the routed nets, $violations in all"
  if {$own == 0} {
    break
  }
}

set antennas [check_antennas -report_file $results/reports/antenna.rpt]
set summary [open $results/reports/route.txt w]
puts $summary "nets routed: [llength $routed]"
puts $summary "router violations on the routed nets: $own"
puts $summary "router violations with held nets alone: [expr {$violations - $own}]"
puts $summary "antenna violations: $antennas"
close $summary
puts "eco route: $own router violations on the routed nets, $antennas antenna violations"

write_def $results/scratch_routed.def
# a trial that measures the room at a spare group keeps its result with the violations counted
if {$own > 0 && ![info exists ::env(ECO_KEEP_VIOLATIONS)]} {
  error "eco route: $own violations on the routed nets are left"
}
