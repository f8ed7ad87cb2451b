read_db $::env(DUMP_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(DUMP_OUT) w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
  set box [$inst getBBox]
  puts $out "I\t[$inst getId]\t[$inst getName]\t[$master getName]\t[expr {([$box xMin]+[$box xMax])/2/$dbu}]\t[expr {([$box yMin]+[$box yMax])/2/$dbu}]\t[expr {([$box xMax]-[$box xMin])*([$box yMax]-[$box yMin])/$dbu/$dbu}]\t[$master isBlock]"
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK RESET SCAN}} continue
  set items {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      set b [$iterm getBBox]
      set x [expr {([$b xMin]+[$b xMax])/2/$dbu}]
      set y [expr {([$b yMin]+[$b yMax])/2/$dbu}]
    } else {
      set x ""
      set y ""
    }
    lappend items "[$inst getId]:[[$iterm getMTerm] getName]:[expr {[$iterm isOutputSignal] ? "o" : "i"}]:$x:$y"
  }
  foreach bterm [$net getBTerms] {
    set b [$bterm getBBox]
    lappend items "P:[$bterm getName]:[expr {[$bterm getIoType] eq "INPUT" ? "o" : "i"}]:[expr {([$b xMin]+[$b xMax])/2/$dbu}]:[expr {([$b yMin]+[$b yMax])/2/$dbu}]"
  }
  puts $out "N\t[$net getName]\t[$net getSigType]\t[join $items " "]"
}
close $out
