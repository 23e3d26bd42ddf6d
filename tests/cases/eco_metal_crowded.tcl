# ============================================================================
# eco_metal_crowded.tcl : forty new nets out of one spare cluster
# ============================================================================

# Every gate output of cluster c11 drives a new net to a spare input of
# cluster c13, about 370 um east. The forty nets leave the cluster on
# met1 to met3 between held wires, where the router cannot finish them
# without shorts.
set block [ord::get_db_block]
set outputs {}
set inputs  {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^spare_c11_(nand2|nor2|inv|aoi21|oai21|mux2|buf)_} $name]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { lappend outputs $iterm }
    }
  }
  if {[regexp {^spare_c13_(nand2|nor2|inv|aoi21|oai21|mux2|buf)_} $name]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { lappend inputs $iterm }
    }
  }
}

set index 0
foreach output $outputs input $inputs {
  if {$output eq "" || $input eq ""} break
  set net [odb::dbNet_create $block eco_crowded_$index]
  $output connect $net
  $input disconnect
  $input connect $net
  incr index
}
