source [file join [file dirname [info script]] settings.tcl]
read_db $::env(STAGE_INPUT)

# supplies
add_global_connection -net VPWR -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VGND -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power VPWR -ground VGND

# standard-cell grid
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 55.2 -offset 27.6
add_pdn_stripe -grid core -layer met5 -width 3.2 -pitch 68.0 -offset 34.0
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# macros, joined where the met5 straps cross their met4 bars
define_pdn_grid -name macros -macro -default -voltage_domains CORE -orient {R0 MX MY R180} -halo {2 2 2 2} -grid_over_boundary
add_pdn_connect -grid macros -layers {met4 met5}

pdngen

write_db $::env(RESULTS_DIR)/$::env(DESIGN).odb
write_def $::env(RESULTS_DIR)/$::env(DESIGN).def
