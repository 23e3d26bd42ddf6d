# ============================================================================
# 2_taps.tcl : row cuts and well taps
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
load_stage 1_floorplan

# Row pieces narrower than a tap step get no tap, so they are dropped.
tapcell -distance $tap_distance -tapcell_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo \
  -row_min_width [expr {2 * $tap_distance}]

write_db [file join $flow_dir 2_taps.odb]
