# ============================================================================
# 12_abstract.tcl : block abstract
# ============================================================================

source [file join [file dirname [info script]] config.tcl]
set handoff_dir $::env(HANDOFF_DIR)

read_liberty $slow_lib
foreach master $sram_masters {
  read_liberty [file join $view_dir ${master}_TT_1p8V_25C.lib]
}
read_db $::env(VIEW_ODB)

# ============================================================================
# Abstract
# ============================================================================

# Signals are routed up to met5, so every layer is closed over the block
# and the top reaches it only at the pins, the supplies on the met5 strap
# ends at the west and east edges.
write_abstract_lef -bloat_occupied_layers [file join $handoff_dir $design.lef]
