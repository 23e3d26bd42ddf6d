# ============================================================================
# func.sdc : mission-mode constraints
# ============================================================================

# mode
set dfb_mode        func
set core_period     13.333
set apb_period      40.0

# test pins
set test_mode_value 0
set scan_en_value   0

source [file join [file dirname [info script]] dfb.sdc]
