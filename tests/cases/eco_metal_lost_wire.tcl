# ============================================================================
# eco_metal_lost_wire.tcl : rehearsal that also drops a held wire
# ============================================================================

source eco/metal/rehearsal.tcl

odb::dbWire_destroy [[$block findNet net432] getWire]
