# antenna faults of a routed layout by OpenROAD's own rules, one line a pin
foreach lef $::env(SCAN_LEFS) {
  read_lef $lef
}
read_def $::env(SCAN_DEF)

set wired 0
foreach net [[ord::get_db_block] getNets] {
  incr wired [expr {[$net getWire] ne "NULL"}]
}
if {!$wired} {
  error "antenna scan: the layout has no routed net"
}

set report $::env(SCAN_REPORT)
set count [check_antennas -report_file $report.rpt]

set pins {}
set net ""
set pin ""
set file [open $report.rpt]
while {[gets $file line] >= 0} {
  if {[regexp {^Net:\s+(\S+)} $line -> net]} {
    continue
  }
  if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
    continue
  }
  if {[string match *VIOLATED* $line]} {
    if {$net eq "" || $pin eq ""} {
      error "antenna scan: a violation outside a net and pin in $report.rpt"
    }
    dict set pins "$net $pin" 1
  }
}
close $file

set out [open $report w]
foreach key [dict keys $pins] {
  puts $out $key
}
close $out
puts "antenna scan: $count nets break a rule, [dict size $pins] pins listed"
if {$count > 0 && ![dict size $pins]} {
  error "antenna scan: $count nets reported but no violated pin read"
}
