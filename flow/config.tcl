# ============================================================================
# config.tcl : layout settings by stage
# ============================================================================

# ============================================================================
# Libraries
# ============================================================================
set platform_dir  [file join $::env(FLOW_HOME) platforms sky130hd]
set tech_lef      [file join $platform_dir lef sky130_fd_sc_hd.tlef]
set cell_lef      [file join $platform_dir lef sky130_fd_sc_hd_merged.lef]
set cell_lib_dir  [file join $::env(PDK_ROOT) sky130A libs.ref sky130_fd_sc_hd lib]
set slow_lib      [file join $cell_lib_dir sky130_fd_sc_hd__ss_100C_1v60.lib]
set fast_lib      [file join $cell_lib_dir sky130_fd_sc_hd__ff_n40C_1v95.lib]
set view_dir      $::env(VIEW_DIR)
set sram_masters  {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8}
set flow_sdc      constraints/flow.sdc
set site_name     unithd
set row_height    2.72
set site_width    0.46

# ============================================================================
# Floorplan
# ============================================================================

# outline
set utilization   0.46
set aspect        1.6
set growth        0.08
set tap_master    sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance  14

# The die margin west and east leaves room to route the select pins of the
# macros that stand flush with the core there.
set margin_x      20.0
set margin_y      10.0

# macros
set channel       60.0
set macro_pitch_y 6.9
set macro_top_off 0.8
set macro_top_tol 0.3

# pins
set pin_hor_layer met3
set pin_ver_layer met2

# ============================================================================
# Power grid
# ============================================================================
set power_net     VDD
set ground_net    VSS
set rail_width    0.48
set strap_width   1.6
set met4_pitch    27.14
set met4_offset   13.57
set met5_pitch    27.2
set met5_offset   13.6
set macro_halo    2.0

# ============================================================================
# Scan
# ============================================================================
set scan_map {
  sky130_fd_sc_hd__dfxtp sky130_fd_sc_hd__sdfxtp
  sky130_fd_sc_hd__dfrtp sky130_fd_sc_hd__sdfrtp
  sky130_fd_sc_hd__dfstp sky130_fd_sc_hd__sdfstp
}
set core_chains   7
set chain_band    40.0

# ============================================================================
# Placement and repair
# ============================================================================
set signal_layers met1-met5
set place_density 0.60

# Port registers stand in strips this wide along the core edge, reaching
# this far beyond their pins north and south.
set port_strip_width 40.0
set port_strip_reach 20.0
set dont_use {
  sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8
  sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr*
  sky130_fd_sc_hd__dfbb* sky130_fd_sc_hd__dfrbp* sky130_fd_sc_hd__dfrtn*
  sky130_fd_sc_hd__dfsbp* sky130_fd_sc_hd__dfxbp* sky130_fd_sc_hd__edf*
  sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__sdfbb* sky130_fd_sc_hd__sdfrbp*
  sky130_fd_sc_hd__sdfrtn* sky130_fd_sc_hd__sdfsbp* sky130_fd_sc_hd__sdfxbp*
}
set port_buffer   sky130_fd_sc_hd__buf_4

# Transitions are repaired 20% inside the 1.5 ns limit, which leaves room
# for sign-off's own extraction and for crosstalk, which no check measures.
set slew_margin   20
set cap_margin    10

# Setup is repaired to 1.4 ns at the 90 MHz grade's period, the slack that
# release 1.1 reached, so that the spares and the port buffers kept from
# timing repair cost the grade no margin.
set setup_margin  1.4

# Spare cells stand in clusters that reach every register within the
# radius, plus the spread of legalization. Sites closer than the merge
# distance become one cluster, and a cluster gets one set for each
# cells_per_set cells nearest to it.
set spare_radius        150.0
set spare_merge         50.0
set spare_cells_per_set 900
set spare_tie           sky130_fd_sc_hd__conb_1
set spare_set {
  dff   sky130_fd_sc_hd__sdfrtp_1 2
  nand2 sky130_fd_sc_hd__nand2_1  2
  nor2  sky130_fd_sc_hd__nor2_1   2
  inv   sky130_fd_sc_hd__inv_2    2
  aoi21 sky130_fd_sc_hd__a21oi_1  1
  oai21 sky130_fd_sc_hd__o21ai_1  1
  mux2  sky130_fd_sc_hd__mux2_1   1
  buf   sky130_fd_sc_hd__buf_8    1
}

# conb_1 and and2_0 keep one site free on either side from the clock tree
# on, because their nitride poly cut breaks npc.2 beside some cells.
set padded_masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0}

# ============================================================================
# Clock tree
# ============================================================================

# Sign-off allows 150 ps of clock-pin slew at the typical corner, and the
# tree aims at about 100 ps. The tree builder sizes each leaf for a slew
# aim at the slow corner, not by the cluster limits. Its own aim is
# 163 ps, which gave leaves of 126 ps at typical, so the aim is set to
# 140 ps (about 90 ps at typical). The aim holds at register pins only,
# and clkbuf_4 is left out so that each SRAM clock pin gets a leaf of
# clkbuf_8 or larger.
set clock_buffers  {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_root     sky130_fd_sc_hd__clkbuf_16
set clock_slew     0.14
set clock_cluster  24
set clock_layers   met3-met5

# Hold is repaired to 0.15 ns beyond the SDC's 0.04 ns of uncertainty,
# because sign-off extracts the wires by its own rules and the flight
# revision raises the uncertainty to 0.06 ns.
set hold_margin    0.15

# ============================================================================
# Routing
# ============================================================================

# Global-route capacity is cut most on met1, which the rails and the cell
# pins crowd, and least on met5.
set route_adjustment {met1 0.45 met2 0.35 met3 0.20 met4 0.15 met5 0.10}
set diode_master     sky130_fd_sc_hd__diode_2
set antenna_margin   30
set antenna_rounds   3

# Hold is repaired once more on the extracted wires, whose delays sign-off
# takes from other rules.
set routed_hold_margin 0.05

# Routed wires are extracted as sign-off extracts them, with the kit's
# calibre rules of each corner's side and sign-off's cut resistances. The
# platform's own rules gave 66 ps less setup slack at the slow corner.
set rc_rules_dir [file join $::env(PDK_ROOT) sky130A libs.tech openlane]
set corner_rc {
  slow max
  fast min
}
set cut_ohms {
  mcon 9.3
  via  4.5
  via2 3.41
  via3 3.41
  via4 0.38
}

set fill_masters {
  sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4
  sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
}

# ============================================================================
# Level
# ============================================================================

# The outline, the tree's sink clusters and the design's instance names are
# the level's own.
set design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "dfb"}]
source [file join [file dirname [info script]] levels $design.tcl]
