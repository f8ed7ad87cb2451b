foreach name {POWER_ODB POWER_OUT} {
  if {![info exists ::env($name)]} {
    puts stderr "power baseline: $name is not set"
    exit 2
  }
}
set with_nets [expr {[info exists ::env(POWER_NETS)] ? $::env(POWER_NETS) : 1}]
set with_parasitics [expr {$with_nets && [info exists ::env(POWER_SPEF)]}]

# libraries and layout
if {$with_parasitics} {
  foreach lib $::env(POWER_LIBS) {
    read_liberty $lib
  }
}
read_db $::env(POWER_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {$with_parasitics} {
  read_spef $::env(POWER_SPEF)
  set scene [sta::cmd_scene]
}

# instances
set file [open $::env(POWER_OUT).insts.tsv w]
puts $file "name\tmaster\tarea_um2\ttype"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  puts $file [join [list [$inst getName] [$master getName] $area [$master getType]] \t]
}
close $file
if {!$with_nets} {
  puts "power baseline: [llength [$block getInsts]] instances"
  exit 0
}

# nets with routed length by layer, from the path points of each wire
# vias and the patches of the minimum-area rule are not counted
set layers {met1 met2 met3 met4 met5}
set file [open $::env(POWER_OUT).nets.tsv w]
puts $file "name\tsig_type\t[join $layers \t]\twire_cap_f\tpin_cap_f\tpins\tports"
set count 0
foreach net [$block getNets] {
  set sig [$net getSigType]
  if {$sig eq "POWER" || $sig eq "GROUND"} {
    continue
  }
  foreach layer $layers {
    set length($layer) 0
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set last {}
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
        set last {}
      } elseif {$op == $odb::dbWireDecoder_JUNCTION} {
        set last [lrange [$decoder getPoint] 0 1]
      } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
        set point [lrange [$decoder getPoint] 0 1]
        if {[llength $last]} {
          set layer [[$decoder getLayer] getName]
          set step [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
          set length($layer) [expr {$length($layer) + $step}]
        }
        set last $point
      } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
        set last [lrange [$decoder getPoint] 0 1]
      }
    }
    odb::delete_dbWireDecoder $decoder
  }
  set wire_cap 0
  set pin_cap 0
  if {$with_parasitics} {
    set sta_net [sta::find_net [$net getName]]
    if {$sta_net ne "NULL"} {
      set wire_cap [$sta_net wire_capacitance $scene max]
      set pin_cap [$sta_net pin_capacitance $scene max]
    }
  }
  set pins {}
  foreach iterm [$net getITerms] {
    set direction [expr {[$iterm isOutputSignal] ? "O" : ([$iterm isInputSignal] ? "I" : "B")}]
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]:$direction"
  }
  set ports {}
  foreach bterm [$net getBTerms] {
    lappend ports "[$bterm getName]:[string index [$bterm getIoType] 0]"
  }
  set row [list [$net getName] $sig]
  foreach layer $layers {
    lappend row [expr {double($length($layer)) / $dbu}]
  }
  lappend row $wire_cap $pin_cap [join $pins " "] [join $ports " "]
  puts $file [join $row \t]
  incr count
}
close $file
puts "power baseline: [llength [$block getInsts]] instances, $count nets"
