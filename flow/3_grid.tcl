# ============================================================================
# 3_grid.tcl : power grid with met5 over the SRAMs
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
load_stage 2_taps

# ============================================================================
# Supply connections
# ============================================================================
add_global_connection -net $power_net  -pin_pattern {^VPWR$} -power
add_global_connection -net $power_net  -pin_pattern {^VPB$}
add_global_connection -net $power_net  -pin_pattern {^vccd1$}
add_global_connection -net $ground_net -pin_pattern {^VGND$} -ground
add_global_connection -net $ground_net -pin_pattern {^VNB$}
add_global_connection -net $ground_net -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# ============================================================================
# Core grid
# ============================================================================

# met1 rails, met4 straps up and down, met5 straps across the whole die so
# that the chip's grid meets their ends at the west and east edges
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $strap_width -pitch $met4_pitch -offset $met4_offset
add_pdn_stripe -grid core -layer met5 -width $strap_width -pitch $met5_pitch -offset $met5_offset -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# ============================================================================
# SRAM grid
# ============================================================================

# The met5 straps run over every SRAM and drop onto its met4 supply pins.
define_pdn_grid -name sram -voltage_domains CORE -macro -default -halo $macro_halo -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# ============================================================================
# Supply pins at the strap ends
# ============================================================================

# The block is fed only where the met5 straps meet the west and east edges,
# so each strap end gets a pin one strap width long.
set block  [ord::get_db_block]
set dbu    [$block getDefUnits]
set die    [$block getDieArea]
set length [expr {round($strap_width * $dbu)}]
set layer  [[ord::get_db_tech] findLayer met5]
foreach net_name [list $power_net $ground_net] {
  set net [$block findNet $net_name]
  set term [$block findBTerm $net_name]
  if {$term eq "NULL"} {
    set term [odb::dbBTerm_create $net $net_name]
    $term setIoType INOUT
    $term setSigType [$net getSigType]
  }
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $layer} continue
      if {[$box xMin] > [$die xMin] || [$box xMax] < [$die xMax]} continue
      foreach {x0 x1} [list [$die xMin] [expr {[$die xMin] + $length}] [expr {[$die xMax] - $length}] [$die xMax]] {
        set pin [odb::dbBPin_create $term]
        odb::dbBox_create $pin $layer $x0 [$box yMin] $x1 [$box yMax]
        $pin setPlacementStatus FIRM
      }
    }
  }
}

write_db [file join $flow_dir 3_grid.odb]
