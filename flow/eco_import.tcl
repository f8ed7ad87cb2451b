# the patched DEF becomes the revision's database
read_lef $::env(LAYOUT_TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEF_COPIES) {
  read_lef $lef
}
read_def $::env(ECO_PATCHED_DEF)
write_db $::env(RESULTS_DIR)/patched.odb
