# ============================================================================
# setup.tcl : settings and timing libraries for every stage
# ============================================================================

source [file join [file dirname [info script]] config.tcl]
set flow_dir $::env(FLOW_DIR)

set_thread_count 8

# timing libraries
read_liberty $slow_lib
foreach master $sram_masters {
  read_liberty [file join $view_dir ${master}_TT_1p8V_25C.lib]
}

# Reads the previous stage's database with its constraints and wire values.
proc load_stage {name} {
  read_db [file join $::flow_dir $name.odb]
  read_sdc $::flow_sdc
  source [file join $::platform_dir setRC.tcl]
  set_dont_use $::dont_use
}
