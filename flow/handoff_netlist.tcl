read_db $::env(STAGE_INPUT)

# fill cells hold no devices and stay out of both netlists, as in the final stage's
set fill_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match *__fill_* [$master getName]]} {
      lappend fill_cells [$master getName]
    }
  }
}
if {![llength $fill_cells]} {
  puts stderr "handoff netlist: no fill cell master found"
  exit 1
}

write_verilog -remove_cells $fill_cells $::env(HANDOFF_NETLIST)
write_verilog -include_pwr_gnd -remove_cells $fill_cells $::env(HANDOFF_SUPPLY_NETLIST)
