# ============================================================================
# 7_detail.tcl : port buffers, repair and detailed placement
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
load_stage 6_stitch

set_routing_layers -signal $signal_layers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# ============================================================================
# Electrical repair
# ============================================================================
estimate_parasitics -placement
buffer_ports -buffer_cell $port_buffer

# The flow's SDC leaves scan_en and test_mode free, so their nets and the
# resets get buffer trees in this repair as well.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# ============================================================================
# Timing repair
# ============================================================================
repair_timing -setup -setup_margin $setup_margin
detailed_placement
optimize_mirroring
check_placement -verbose

# ============================================================================
# Reports
# ============================================================================
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay max -group_path_count 20 -format end
report_check_types -max_slew -max_capacitance -violators
report_design_area
report_cell_usage

# ============================================================================
# Design checks
# ============================================================================
source [file join [file dirname [info script]] checks.tcl]
check_constraints $flow_sdc
check_endpoints
check_supplies [list $power_net $ground_net]

write_db  [file join $flow_dir 7_detail.odb]
write_def [file join $flow_dir 7_detail.def]
write_verilog [file join $flow_dir 7_detail.v]
