# ============================================================================
# 12_constraints.tcl : one mode's integration constraints
# ============================================================================

source [file join [file dirname [info script]] config.tcl]
set handoff_dir $::env(HANDOFF_DIR)
set mode        $::env(HANDOFF_MODE)

# The open timer writes the SDC and the slacks for its read-back, which
# runs in the same timer. The router's own timer put a port path 2 ps
# apart from it.
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef [file join $view_dir $master.lef]
}
read_def $::env(VIEW_DEF)
read_liberty $slow_lib
foreach master $sram_masters {
  read_liberty [file join $view_dir ${master}_TT_1p8V_25C.lib]
}

# ============================================================================
# Constraints
# ============================================================================

# The mode's constraints are read with the slow corner's wires, so that
# the port budgets refer to the register whose clock arrival lies nearest
# the mean. The SDC is written out flat, with every port delay, exception
# and limit as a plain command, so that it reads without this checkout.
set clock_tree_built 1
set spef [file join $handoff_dir ${design}_ss_100C_1v60.spef]
read_sdc $::env(HANDOFF_MODE_SDC)
read_spef $spef
read_sdc $::env(HANDOFF_MODE_SDC)
read_spef $spef

write_sdc -no_timestamp [file join $handoff_dir ${design}_$mode.sdc]

# ============================================================================
# Figures for the read-back
# ============================================================================

# The written SDC is read back in a session of its own, which must find
# the same worst slacks and the same ports and endpoints left untimed.
with_output_to_variable findings {
  check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints -no_clock
}
puts [format "constraints: %s setup %.6f hold %.6f" $mode \
  [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]
foreach line [split [string trim $findings] "\n"] {
  puts "constraints: $mode finding [string trim $line]"
}
