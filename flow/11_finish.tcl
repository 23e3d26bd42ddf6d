# ============================================================================
# 11_finish.tcl : routed repair, fill and final views
# ============================================================================

set timing_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
set clock_tree_built 1
load_stage 10_droute

set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $padded_masters -left 1 -right 1
set block [ord::get_db_block]

# ============================================================================
# Repair on extracted wires
# ============================================================================
read_extracted [file join $flow_dir 10_droute.spef]
report_corners

# Pins and cell places of each signal net, to find the nets that a repair
# touched.
proc net_pins {} {
  set pins {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    set ends {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend ends "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]"
    }
    dict set pins [$net getName] [lsort $ends]
  }
  return $pins
}

set before [net_pins]
global_route -start_incremental

# Routed detours can leave an SRAM input over its limit, which the
# estimates of placement did not show.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_setup 0
repair_hold $routed_hold_margin
detailed_placement
check_placement -verbose

# The router keeps the wires of untouched nets, so a net whose pins changed
# or whose cells moved loses its wire and is routed anew.
set rerouted 0
dict for {name ends} [net_pins] {
  if {[dict exists $before $name] && [dict get $before $name] eq $ends} continue
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr rerouted
}
puts "finish: $rerouted nets routed again"
global_route -end_incremental
route_detail [file join $flow_dir 11_finish_drc.rpt]

# ============================================================================
# Fill and views
# ============================================================================
filler_placement $fill_masters
global_connect
check_placement -verbose

# Database, DEF and netlist come ahead of extraction, which drops the
# router's patches.
write_db      [file join $flow_dir 11_finish.odb]
write_def     [file join $flow_dir 11_finish.def]
write_verilog [file join $flow_dir final.v]

# ============================================================================
# Reports
# ============================================================================
check_antennas
time_extracted [file join $flow_dir 11_finish.spef] [file join $flow_dir 11_finish.def]
report_corners
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -scenes fast -format full_clock_expanded -fields {slew cap fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_cell_usage

# ============================================================================
# Sign-off modes
# ============================================================================
report_mode constraints/func.sdc [file join $flow_dir 11_finish.spef]
report_mode constraints/grade90_func.sdc [file join $flow_dir 11_finish.spef]
