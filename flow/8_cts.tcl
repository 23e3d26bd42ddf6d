# ============================================================================
# 8_cts.tcl : clock trees, port budgets and repair at both corners
# ============================================================================

set timing_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
load_stage 7_detail

set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $padded_masters -left 1 -right 1

# ============================================================================
# Clock trees
# ============================================================================

# The SRAM clock pins stay on the register tree, so that their latency
# follows the flops that launch and capture their data.
estimate_parasitics -placement
configure_cts_characterization -max_slew $clock_slew
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root \
  -sink_clustering_size $clock_cluster -sink_clustering_max_diameter $clock_diameter

# Port budgets count from the mean clock arrival at the registers, which
# only the built tree gives.
set clock_tree_built 1
read_sdc $flow_sdc
estimate_parasitics -placement

puts "sram clock pins at the slow corner"
foreach pin [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "name =~ clk*"] {
  puts [get_full_name $pin]
  report_arrival -scene slow $pin
}

# ============================================================================
# Repair
# ============================================================================
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_setup $setup_margin
repair_hold $hold_margin

# Timing repair splits nets and sizes their drivers, which can leave a long
# net into an SRAM over the view's limit, so transitions are repaired again.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement
optimize_mirroring
check_placement -verbose

# ============================================================================
# Reports
# ============================================================================
estimate_parasitics -placement
report_corners
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -scenes fast -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay max -scenes slow -group_path_count 20 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_cell_usage

write_db [file join $flow_dir 8_cts.odb]
