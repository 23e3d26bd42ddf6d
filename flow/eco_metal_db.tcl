# ============================================================================
# eco_metal_db.tcl : routed database of revision A1
# ============================================================================

source [file join [file dirname [info script]] config.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef [file join $view_dir $master.lef]
}
read_def $::env(ECO_METAL_DEF)
set block [ord::get_db_block]

# A DEF carries no global connection rules, so the flight ECO would leave
# the supply pins of the cells that it adds or places again (fillers) on
# no net. The rules of the power grid stage are set again here.
add_global_connection -net $power_net  -pin_pattern {^VPWR$} -power
add_global_connection -net $power_net  -pin_pattern {^VPB$}
add_global_connection -net $power_net  -pin_pattern {^vccd1$}
add_global_connection -net $ground_net -pin_pattern {^VGND$} -ground
add_global_connection -net $ground_net -pin_pattern {^VNB$}
add_global_connection -net $ground_net -pin_pattern {^vssd1$}
global_connect

# ============================================================================
# Spare cells
# ============================================================================

# A DEF carries no dont_touch, so the unused spare gates and ties and their
# tie nets get it back as the placement stage gave it. The spares that the
# change uses are design cells now and may be buffered or resized.
set used {}
set channel [open $::env(SPARES_USED) r]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} continue
  lappend used [lindex $line 0]
}
close $channel

set kept {}
foreach name $used {
  if {[$block findInst $name] eq "NULL"} { error "eco_metal_db: listed spare $name is not in the layout" }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_c* $name] || $name in $used} continue
  if {[[$inst getMaster] isSequential]} continue
  lappend kept $name
}
set_dont_touch [get_cells $kept]
set tie_nets [get_nets spare_c*_lo_*]
set_dont_touch $tie_nets
puts "eco_metal_db: [llength $used] spares in use, [llength $kept] spare gates and ties and [llength $tie_nets] tie nets kept"

write_db $::env(ECO_METAL_ODB)
