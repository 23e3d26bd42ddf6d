# ============================================================================
# flight_func.sdc : mission-mode constraints of the flight revision
# ============================================================================

source [file join [file dirname [info script]] func.sdc]

# ============================================================================
# Flight limits
# ============================================================================

# Hold uncertainty is raised from 0.04 to 0.06 ns, the flight model's
# figure from the parts and radiation review.
set_clock_uncertainty -hold 0.06 [all_clocks]

# Transition is limited to 1.0 ns in place of 1.5 ns, the flight model's
# limit from the same review.
set_max_transition 1.0 [current_design]
