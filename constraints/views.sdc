# ============================================================================
# views.sdc : mission constraints for the block's timing views
# ============================================================================

# The integrator's own driver is timed at the top, so no input driving cell
# may enter the timing model's arcs. The mission constraints are read with
# set_driving_cell turned into a no-op, and the command is restored after.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}

# The revision's mission file is named in view_sdc, the engineering
# revision's by default.
if {![info exists view_sdc]} {
  set view_sdc [file join [file dirname [info script]] func.sdc]
}
source $view_sdc

rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
