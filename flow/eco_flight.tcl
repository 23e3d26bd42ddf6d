# ============================================================================
# eco_flight.tcl : flight revision by ECO on the routed database
# ============================================================================

set timing_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
set clock_tree_built 1
set eco_dir $::env(ECO_DIR)

# A run beside other jobs keeps the thread count that make gives it.
if {[info exists ::env(THREADS)]} { set_thread_count $::env(THREADS) }

# ============================================================================
# Settings
# ============================================================================

# The flight constraints replace the flow's, in the closing timing too.
# Hold is repaired 0.05 ns beyond their 0.06 ns of uncertainty, because
# sign-off extracts the new wires by its own rules.
set flow_sdc        constraints/flight_flow.sdc
set eco_slew_margin 20
set eco_cap_margin  10
set eco_hold_margin 0.05
set max_changed     1500
set max_moved       500

# ============================================================================
# Signed-off database and extracted wires
# ============================================================================
read_db $::env(ECO_BASE_ODB)
read_sdc $flow_sdc
source [file join $platform_dir setRC.tcl]
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $padded_masters -left 1 -right 1
set block [ord::get_db_block]

# Each corner gets its own extracted wires. The SDC is read again between
# two reads of them, so that the port budgets count from the mean clock
# arrival with wire delays.
foreach pass {wires budgets} {
  read_spef -corner slow [file join $eco_dir base_ss.spef]
  read_spef -corner fast [file join $eco_dir base_ff.spef]
  if {$pass eq "wires"} { read_sdc $flow_sdc }
}

puts "eco: base under the flight limits"
report_corners
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ============================================================================
# Cells kept as built
# ============================================================================

# Flops, clock gates, the clock tree and the SRAMs keep their masters, so
# the repair may buffer their nets but never resize them.
set kept_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set clocked [expr {[$master isBlock] || [$master isSequential]}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [$iterm isOutputSignal]} { set clocked 1 }
  }
  if {$clocked} { lappend kept_cells [sta::db_inst_to_sta $inst] }
}
set_dont_touch $kept_cells
set clock_nets [lmap net [$block getNets] { if {[$net getSigType] ne "CLOCK"} continue; sta::db_net_to_sta $net }]
set_dont_touch $clock_nets
puts "eco: [llength $kept_cells] cells and [llength $clock_nets] clock nets kept as they are"

# Master, place and status of every cell before the repair, and the pins of
# every net, to count and reroute what the ECO touches.
remove_fillers
set base_cells [dict create]
foreach inst [$block getInsts] {
  dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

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
set base_pins [net_pins]

# ============================================================================
# Repair
# ============================================================================

# met5 stays closed over the edge SRAMs and the die margins, as in global
# route, so that a new route into an SRAM input takes no via4 there.
set dbu  [$block getDefUnits]
set die  [$block getDieArea]
set core [$block getCoreArea]
set west [$die xMin]
set east [$die xMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMin] == [$core xMin]} { set west [expr {max($west, [$box xMax])}] }
  if {[$box xMax] == [$core xMax]} { set east [expr {min($east, [$box xMin])}] }
}
dict for {layer share} $route_adjustment {
  set_global_routing_layer_adjustment $layer $share
}
foreach {x0 x1} [list [$die xMin] $west $east [$die xMax]] {
  set strip [lmap value [list $x0 [$die yMin] $x1 [$die yMax]] { expr {$value / double($dbu)} }]
  set_global_routing_region_adjustment $strip -layer met5 -adjustment 1.0
}

global_route -start_incremental
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
if {[worst_slack -max -scene slow] < 0} {
  repair_setup 0
}

# Hold is repaired only where an end misses the ECO's margin. A repair
# that runs pads every end that meets hold narrowly too, which added 111
# buffers to a base that already met the flight uncertainty.
set hold_worst [expr {min([worst_slack -min -scene slow], [worst_slack -min -scene fast])}]
puts [format "eco: worst hold slack %.3f ns against a margin of %.3f ns" $hold_worst $eco_hold_margin]
if {$hold_worst < $eco_hold_margin} {
  repair_hold $eco_hold_margin
}

# Unchanged cells are locked, so that only new and resized cells are
# legalized, and take back their own status after.
set added   {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $base_cells $name]} {
    lappend added $name
  } elseif {[lindex [dict get $base_cells $name] 0] ne [[$inst getMaster] getName]} {
    lappend resized $name
  } else {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {name cell} $base_cells {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} { $inst setPlacementStatus [lindex $cell 2] }
}
check_placement -verbose

set moved {}
dict for {name cell} $base_cells {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getLocation] ne [lindex $cell 1]} { lappend moved $name }
}
set removed [llength [lmap name [dict keys $base_cells] { if {[$block findInst $name] ne "NULL"} continue; set name }]]

# ============================================================================
# Judgement before routing
# ============================================================================
puts "eco: repaired under the flight limits"
report_corners
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts [format "eco: %d cells added, %d resized, %d moved, %d removed" \
  [llength $added] [llength $resized] [llength $moved] $removed]

set changed [expr {[llength $added] + [llength $resized]}]
if {$changed > $max_changed || [llength $moved] > $max_moved || $removed > 0} {
  error "eco: $changed cells added or resized, [llength $moved] moved and $removed removed, over the ECO's bounds"
}
if {[worst_slack -max -scene slow] < 0} {
  error "eco: setup misses at the slow corner before routing"
}

# ============================================================================
# Incremental route and antennas
# ============================================================================

# A net whose pins changed or whose cells moved loses its wire and is
# routed anew. The router keeps the others.
set rerouted 0
dict for {name ends} [net_pins] {
  if {[dict exists $base_pins $name] && [dict get $base_pins $name] eq $ends} continue
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr rerouted
}
puts "eco: $rerouted nets routed again"
global_route -end_incremental
route_detail [file join $eco_dir flight_drc.rpt]

# ============================================================================
# Fill and views
# ============================================================================
filler_placement $fill_masters
global_connect
check_placement -verbose

# Database, DEF and netlist come ahead of extraction, which drops the
# router's patches.
write_db      [file join $eco_dir flight.odb]
write_def     [file join $eco_dir flight.def]
write_verilog [file join $eco_dir flight.v]

# ============================================================================
# Reports
# ============================================================================
set diodes 0
foreach inst [$block getInsts] {
  if {![dict exists $base_cells [$inst getName]] && [[$inst getMaster] getType] eq "CORE_ANTENNACELL"} { incr diodes }
}
puts [format "eco: %d cells added, %d resized, %d moved; %d antenna diodes added in routing" \
  [llength $added] [llength $resized] [llength $moved] $diodes]
check_antennas
time_extracted [file join $eco_dir flight.spef] [file join $eco_dir flight.def]
report_corners
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -scenes fast -format full_clock_expanded -fields {slew cap fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
