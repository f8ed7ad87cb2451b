source [file join [file dirname [info script]] settings.tcl]
set results $::env(RESULTS_DIR)
set corner $::env(VIEW_CORNER)
file mkdir $results

# one corner a session, so that the view takes only this corner's delays
foreach lib [concat $::env(VIEW_CELL_LIB) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(STAGE_INPUT)
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) $results/$::env(DESIGN)_$corner.lib
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
