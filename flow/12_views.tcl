# ============================================================================
# 12_views.tcl : one corner's parasitics and timing view
# ============================================================================

source [file join [file dirname [info script]] config.tcl]
set handoff_dir $::env(HANDOFF_DIR)
set corner      $::env(VIEW_CORNER)

# ============================================================================
# Corner
# ============================================================================

# Each corner pairs the cell library with the kit's extraction rules of the
# same side, as sign-off does. The SRAMs have a typical view only, which
# serves every corner under the SDC's derates.
set rc_rules {
  ss_100C_1v60 max
  tt_025C_1v80 nom
  ff_n40C_1v95 min
}
if {![dict exists $rc_rules $corner]} {
  error "12_views: no extraction rules for corner $corner"
}
set spef      [file join $handoff_dir ${design}_$corner.spef]
set view      [file join $handoff_dir ${design}_$corner.lib]

# Only this corner's libraries are loaded, because with several corners in
# one session every view takes the slow clock-to-output.
read_liberty [file join $cell_lib_dir sky130_fd_sc_hd__$corner.lib]
foreach master $sram_masters {
  read_liberty [file join $view_dir ${master}_TT_1p8V_25C.lib]
}
read_db $::env(VIEW_ODB)

# ============================================================================
# Parasitics
# ============================================================================
# The revision's mission constraints, read through views.sdc
set clock_tree_built 1
set view_sdc $::env(VIEW_SDC)
read_sdc constraints/views.sdc

# The wires are extracted from the DEF by the open tool, the extractor that
# sign-off runs, so that the handed-off SPEF is the one it timed.
exec env EXTRACT_DEF=$::env(VIEW_DEF) EXTRACT_RC=[dict get $rc_rules $corner] EXTRACT_SPEF=$spef \
  openroad -no_init -no_splash -threads 1 -exit [file join [file dirname [info script]] extract.tcl] \
  >@ stdout 2>@ stderr

# The SDC is read again between the SPEF reads, so that the port budgets
# count from the mean clock arrival with the wires and the output loads
# are timed.
read_spef $spef
read_sdc constraints/views.sdc
read_spef $spef

# ============================================================================
# Timing view
# ============================================================================
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

write_timing_model -library_name ${design}_$corner $view
