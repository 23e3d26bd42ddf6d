# ============================================================================
# 5_place.tcl : first global placement
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
load_stage 4_scan

set_routing_layers -signal $signal_layers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

global_placement -timing_driven -density $place_density

# ============================================================================
# SRAM read capture
# ============================================================================

# SRAM outputs drive at most 27.6 fF, so each read capture flop is moved to
# the pin that feeds it, just outside the macro's edge. Detailed placement
# legalizes them later.
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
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
