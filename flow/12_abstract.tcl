# ============================================================================
# 12_abstract.tcl : block abstract and integration constraints
# ============================================================================

source [file join [file dirname [info script]] config.tcl]
set flow_dir    $::env(FLOW_DIR)
set handoff_dir $::env(HANDOFF_DIR)

set_thread_count 4

read_liberty $slow_lib
foreach master $sram_masters {
  read_liberty [file join $view_dir ${master}_TT_1p8V_25C.lib]
}
read_db [file join $flow_dir 11_finish.odb]

# ============================================================================
# Abstract
# ============================================================================

# Signals are routed up to met5, so every layer is closed over the block
# and the top reaches it only at the pins, the supplies on the met5 strap
# ends at the west and east edges.
write_abstract_lef -bloat_occupied_layers [file join $handoff_dir dfb.lef]

# ============================================================================
# Constraints
# ============================================================================

# The mission constraints are read with the slow corner's wires, so that
# the port budgets refer to the register whose clock arrival lies nearest
# the mean.
set clock_tree_built 1
set spef [file join $handoff_dir dfb_ss_100C_1v60.spef]
read_sdc constraints/func.sdc
read_spef $spef
read_sdc constraints/func.sdc
read_spef $spef

write_sdc [file join $handoff_dir dfb.sdc]
