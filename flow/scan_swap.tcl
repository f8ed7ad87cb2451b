read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set db [ord::get_db]

# scan enable net
set scan_en_port [$block findBTerm scan_en]
set scan_en [$scan_en_port getNet]
if {$scan_en eq "NULL"} {
  set scan_en [odb::dbNet_create $block scan_en]
  $scan_en_port connect $scan_en
}

# the flops clocked straight from the clk_core pin (the divider and its reset synchronizer) stay plain,
# because a chain through them would give the divider data loads ahead of the clock tree
set root_clock [[$block findBTerm clk_core] getNet]

set swapped 0
set kept {}
set missing {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(sky130_fd_sc_hd__)(e?df[a-z]+_\d+)$} [$master getName] -> prefix flop]} {
    continue
  }
  set clock [$inst findITerm [expr {[$master findMTerm CLK] ne "NULL" ? "CLK" : "CLK_N"}]]
  if {[$clock getNet] eq $root_clock} {
    lappend kept [$inst getName]
    continue
  }
  set twin [$db findMaster ${prefix}s$flop]
  if {$twin eq "NULL"} {
    lappend missing [$master getName]
    continue
  }

  # new instance on the same nets, then the old name
  set name [$inst getName]
  set scan [odb::dbInst_create $block $twin ${name}_scan]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$scan findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$scan findITerm SCE] connect $scan_en
  set own [[$scan findITerm Q] getNet]
  if {$own eq "NULL"} {
    set own [[$scan findITerm Q_N] getNet]
  }
  [$scan findITerm SCD] connect $own
  odb::dbInst_destroy $inst
  $scan rename $name
  incr swapped
}

puts "scan swap: $swapped flops swapped, [llength $kept] kept plain ([join $kept {, }])"
if {[llength $missing]} {
  error "no scan twin for [lsort -unique $missing]"
}
global_connect

write_db $::env(RESULTS_DIR)/$::env(DESIGN).odb
write_def $::env(RESULTS_DIR)/$::env(DESIGN).def
