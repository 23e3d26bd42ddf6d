# ============================================================================
# 9_groute.tcl : global route, repair and antenna diodes
# ============================================================================

set timing_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
set clock_tree_built 1
load_stage 8_cts

set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $padded_masters -left 1 -right 1

# ============================================================================
# Global route
# ============================================================================

# Capacity is cut here and not before placement, since the placer reads
# these adjustments too and would spread the cells for them.
dict for {layer share} $route_adjustment {
  set_global_routing_layer_adjustment $layer $share
}

# The SRAMs flush with the west and east core edges have select and address
# pins in the die margins, where no row can take a diode. met5 is closed over
# these SRAMs and the margins, so that no via4 lands on a wire whose only gate
# is an SRAM input, which one via4 alone would push over the cut ratio.
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set west  [$die xMin]
set east  [$die xMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMin] == [$core xMin]} { set west [expr {max($west, [$box xMax])}] }
  if {[$box xMax] == [$core xMax]} { set east [expr {min($east, [$box xMin])}] }
}
foreach {x0 x1} [list [$die xMin] $west $east [$die xMax]] {
  set strip [lmap value [list $x0 [$die yMin] $x1 [$die yMax]] { expr {$value / double($dbu)} }]
  puts "groute: met5 closed over [format {%.1f %.1f %.1f %.1f} {*}$strip]"
  set_global_routing_region_adjustment $strip -layer met5 -adjustment 1.0
}

global_route -congestion_report_file [file join $flow_dir 9_congestion.rpt] -verbose

# The port budgets are read again now that the wires are known, so that
# they count from the mean clock arrival with wire delays.
estimate_parasitics -global_routing
read_sdc $flow_sdc
estimate_parasitics -global_routing
report_corners

# ============================================================================
# Repair on global routes
# ============================================================================
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_setup $setup_margin
repair_hold $hold_margin

# Timing repair splits nets and sizes their drivers, which can leave a long
# net into an SRAM over the view's limit, so transitions are repaired again.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement
global_route -end_incremental -congestion_report_file [file join $flow_dir 9_congestion_repair.rpt]

# ============================================================================
# Antennas
# ============================================================================

# The margin keeps each ratio 30% below the limit, because the detailed
# routes are longer than the global ones.
repair_antennas $diode_master -ratio_margin $antenna_margin
check_antennas
check_placement -verbose

# ============================================================================
# Reports
# ============================================================================
estimate_parasitics -global_routing
report_corners
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -scenes fast -format full_clock_expanded -fields {slew cap fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_cell_usage

write_db [file join $flow_dir 9_groute.odb]
