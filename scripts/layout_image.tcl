read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(STAGE_INPUT)
save_image -width 640 $::env(IMAGE_FILE)
