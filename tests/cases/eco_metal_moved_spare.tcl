# ============================================================================
# eco_metal_moved_spare.tcl : rehearsal with its spare moved one site
# ============================================================================

source eco/metal/rehearsal.tcl

lassign [$spare getLocation] x y
$spare setLocation [expr {$x + 460}] $y
