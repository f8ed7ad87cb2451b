# each setting can be overridden from the environment under its own name
proc setting {name value} {
  if {[info exists ::env($name)]} {
    set value $::env($name)
  }
  set ::$name $value
}

# floorplan
setting PLACE_SITE unithd
setting CORE_UTILIZATION 56
setting CORE_ASPECT_RATIO 0.625
setting CORE_MARGIN 10
setting DIE_AREA_LIMIT 4580000
setting WEST_ZONE 130
setting STRIP_ROWS 2
setting EDGE_ROW_READ band
setting MACRO_BLOCKAGE_HALO 10
setting TAP_CELL_NAME sky130_fd_sc_hd__tapvpwrvgnd_1

# pins
setting IO_PLACER_H met3
setting IO_PLACER_V met2

# routing layers
setting MIN_ROUTING_LAYER met1
setting MAX_ROUTING_LAYER met4
setting MIN_CLK_ROUTING_LAYER met3
setting ROUTING_LAYER_ADJUSTMENT 0.2
# The global router's default of 50 rounds, ended early once two gain little, left 10,800 tracks over
# capacity on the release 1.2 layout, and 500 rounds left 5,969 in half a minute.
setting GRT_CONGESTION_ITERATIONS 500
setting ANTENNA_DIODE sky130_fd_sc_hd__diode_2

# placement
setting SET_RC_TCL [file join [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}] platforms sky130hd setRC.tcl]
setting DONT_USE_CELLS {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}
setting PLACE_DENSITY 0.80
setting GPL_TIMING_DRIVEN 1
setting GPL_ROUTABILITY_DRIVEN 1
setting GLOBAL_PLACEMENT_ARGS {}
setting CELL_PAD_IN_SITES_GLOBAL_PLACEMENT 1
setting CELL_PAD_IN_SITES_DETAIL_PLACEMENT 0

# cells that break the poly rule npc.2 beside some neighbours, and so keep a site free on each side
# at every legalization: the tie cell, and and2_0 beside buf_1 (twice on routed layouts)
setting PADDED_MASTERS {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0}

# spare cells for metal-only fixes
# every standard cell of the logic has a complete group within SPARE_REACH um, centre to centre
setting SPARE_PREFIX spare_
setting SPARE_REACH 100
setting SPARE_TIE sky130_fd_sc_hd__conb_1
setting SPARE_MIX {
  sky130_fd_sc_hd__inv_2 2 sky130_fd_sc_hd__inv_4 1 sky130_fd_sc_hd__buf_2 1 sky130_fd_sc_hd__buf_4 1
  sky130_fd_sc_hd__nand2_1 2 sky130_fd_sc_hd__nand3_1 1 sky130_fd_sc_hd__nor2_1 2 sky130_fd_sc_hd__nor3_1 1
  sky130_fd_sc_hd__a21oi_1 1 sky130_fd_sc_hd__o21ai_1 1 sky130_fd_sc_hd__a22oi_1 1 sky130_fd_sc_hd__o22ai_1 1
  sky130_fd_sc_hd__xor2_1 1 sky130_fd_sc_hd__xnor2_1 1 sky130_fd_sc_hd__mux2_1 1 sky130_fd_sc_hd__dfrtp_1 2
}
