# ============================================================================
# eco_metal_check.tcl : checks of a patched layout against its base
# ============================================================================

source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] eco_metal_lib.tcl]

set channel [open $::env(ECO_CHECK_CHANGED) r]
set changed [lsort -unique [split [string trim [read $channel]]]]
close $channel
if {[llength $changed] == 0} {
  error "eco_metal: no changed nets in $::env(ECO_CHECK_CHANGED)"
}

# base record
read_layout $::env(ECO_CHECK_BASE)
set base [layout_record [ord::get_db_block]]

# patched layout
ord::clear
set block   [read_layout $::env(ECO_CHECK_DEF)]
set patched [layout_record $block]
require_same $base $patched "patched DEF" {cells pins outline supplies}
require_same $base $patched "patched DEF" {ends shapes} $changed

# A shape of a changed net that the base net does not hold is new.
set new_shapes {}
foreach name $changed {
  if {![dict exists $patched shapes $name]} {
    error "eco_metal: patched DEF: changed net $name is missing"
  }
  set before [expr {[dict exists $base shapes $name] ? [dict get $base shapes $name] : {}}]
  dict set new_shapes $name [lmap shape [dict get $patched shapes $name] {
    if {$shape in $before} continue
    set shape
  }]
}
check_patched $block $patched $new_shapes
puts "eco_metal: patched DEF: [llength $changed] changed nets pass"
