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
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# scan_en and the resets reach every flop, so they get buffer trees here too.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -case_ports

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

write_db  [file join $flow_dir 7_detail.odb]
write_def [file join $flow_dir 7_detail.def]
write_verilog [file join $flow_dir 7_detail.v]
