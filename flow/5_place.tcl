# ============================================================================
# 5_place.tcl : first global placement
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
load_stage 4_scan

set_routing_layers -signal $signal_layers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ============================================================================
# Port registers
# ============================================================================

# The west sample registers and the east cell registers are held in strips
# along the core edge beside their pins. Port timing then does not follow
# the inner placement, and the long nets start behind the registers.
proc port_strip {name ports flops} {
  set core [$::block getCoreArea]
  set low  [expr {[$core yMax]}]
  set high [expr {[$core yMin]}]
  set east 0
  foreach term [$::block getBTerms] {
    if {![string match $ports [$term getName]]} continue
    set box [$term getBBox]
    set low  [expr {min($low, [$box yMin])}]
    set high [expr {max($high, [$box yMax])}]
    set east [expr {[$box xMin] > [$core xMax]}]
  }
  set reach [expr {round($::port_strip_reach * $::dbu)}]
  set width [expr {round($::port_strip_width * $::dbu)}]
  if {$east} {
    set x0 [expr {[$core xMax] - $width}]
    set x1 [$core xMax]
  } else {
    set x0 [$core xMin]
    set x1 [expr {[$core xMin] + $width}]
  }
  set region [odb::dbRegion_create $::block $name]
  odb::dbBox_create $region $x0 [expr {$low - $reach}] $x1 [expr {$high + $reach}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $flops { $group addInst $inst }
  puts [format "place: %d port registers in %s, %.1f to %.1f um high" [llength $flops] $name \
    [expr {($low - $reach) / double($::dbu)}] [expr {($high + $reach) / double($::dbu)}]]
}

set sample_flops {}
set cell_flops {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} continue
  if {[string match ${instance_prefix}u_in.* [$inst getName]]} { lappend sample_flops $inst }
  set output [$inst findITerm Q]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  foreach term [[$output getNet] getBTerms] {
    if {[string match cel_* [$term getName]]} { lappend cell_flops $inst }
  }
}
port_strip sample_registers smp_* $sample_flops
port_strip cell_registers   cel_* $cell_flops

global_placement -timing_driven -density $place_density

# ============================================================================
# SRAM read capture
# ============================================================================

# SRAM outputs drive at most 27.6 fF, so each read capture flop is moved to
# the pin that feeds it, just outside the macro's edge. Detailed placement
# legalizes them later.
set gap   [expr {round(($macro_halo + 1.0) * $dbu)}]
set moved 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set outline [$macro getBBox]
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    if {([$pin yMin] + [$pin yMax]) / 2 < ([$outline yMin] + [$outline yMax]) / 2} {
      set y [expr {[$outline yMin] - $gap - round($row_height * $dbu)}]
    } else {
      set y [expr {[$outline yMax] + $gap}]
    }
    foreach load [[$iterm getNet] getITerms] {
      set inst [$load getInst]
      if {$inst eq $macro || [$load isOutputSignal]} continue
      $inst setLocation $x $y
      incr moved
    }
  }
}
puts "place: $moved read capture flops moved to their SRAM pins"

write_db [file join $flow_dir 5_place.odb]
