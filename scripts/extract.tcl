# parasitics of the final layout, extracted as sign-off extracts them
foreach name {EXTRACT_LEFS EXTRACT_DEF EXTRACT_RULES EXTRACT_SPEF TECH_LEF} {
  if {![info exists ::env($name)]} {
    puts stderr "extract: $name is not set"
    exit 2
  }
}

foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# The kit's rules hold no via resistance, and the platform LEF none either, so the cuts take the
# values of the kit's technology LEF, as sign-off sets them.
set cut ""
set cuts 0
foreach line [split [read [set file [open $::env(TECH_LEF)]]][close $file] \n] {
  if {[regexp {^LAYER (\S+)} $line - layer]} {
    set cut ""
  } elseif {[regexp {^\s*TYPE CUT ;} $line]} {
    set cut $layer
  } elseif {$cut ne "" && [regexp {^\s*RESISTANCE ([\d.]+) ;} $line - ohms]} {
    [[ord::get_db_tech] findLayer $cut] setResistance $ohms
    incr cuts
  }
}
if {$cuts != 5} {
  puts stderr "extract: $cuts cut resistances in $::env(TECH_LEF), expected 5"
  exit 1
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
