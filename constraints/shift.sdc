# ============================================================================
# shift.sdc : scan load and unload constraints
# ============================================================================

# mode
set dfb_mode        shift
set core_period     50.0
set apb_period      50.0

# test pins
set test_mode_value 1
set scan_en_value   1

source [file join [file dirname [info script]] dfb.sdc]
