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
repair_setup $setup_margin

# ============================================================================
# Spare cells
# ============================================================================

# Clusters are sited from the placed registers and cells, and each set is
# dropped at its cluster's site for detailed placement to spread. Every
# input is tied low, which holds the flops in reset with their clock off
# the trees, and every output is left open. Gates are kept from repair,
# flops are not, since the tree builder stops on a kept flop.
set block  [ord::get_db_block]
set dbu    [$block getDefUnits]
set places [file join $flow_dir spare_places.txt]
set channel [open $places w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] ne "CORE"} continue
  set box [$inst getBBox]
  set xy [format "%.3f %.3f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  puts $channel "cell $xy"
  if {[$master isSequential]} { puts $channel "register $xy" }
}
close $channel
set sites [exec python3 scripts/spare_sites.py $places \
  --radius $spare_radius --merge $spare_merge --cells-per-set $spare_cells_per_set]

set db [ord::get_db]
set kept_spares {}
set spare_count 0
foreach {word cluster x y sets load} $sites {
  set location [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
  set index [dict create]
  for {set number 0} {$number < $sets} {incr number} {
    set tie [odb::dbInst_create $block [$db findMaster $spare_tie] spare_c${cluster}_tie_$number]
    set low [odb::dbNet_create $block spare_c${cluster}_lo_$number]
    odb::dbITerm_connect [$tie findITerm LO] $low
    $tie setLocation {*}$location
    $tie setPlacementStatus PLACED
    lappend kept_spares [$tie getName]
    foreach {kind master_name count} $spare_set {
      for {set copy 0} {$copy < $count} {incr copy} {
        dict incr index $kind
        set name spare_c${cluster}_${kind}_[expr {[dict get $index $kind] - 1}]
        set master [$db findMaster $master_name]
        set inst [odb::dbInst_create $block $master $name]
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            odb::dbITerm_connect $iterm $low
          }
        }
        $inst setLocation {*}$location
        $inst setPlacementStatus PLACED
        if {![$master isSequential]} { lappend kept_spares $name }
        incr spare_count
      }
    }
  }
  puts "spare: cluster $cluster at $x $y um, $sets sets for $load cells"
}
set_dont_touch [get_cells $kept_spares]
set_dont_touch [get_nets spare_*]
global_connect
puts "spare: $spare_count spare cells in [expr {[llength $sites] / 6}] clusters"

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
