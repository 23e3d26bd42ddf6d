# ============================================================================
# eco_metal_order.tcl : new wiring that never reaches the kept wire
# ============================================================================

source flow/config.tcl
source flow/eco_metal_lib.tcl
read_lef $tech_lef

# kept met2 from (100, 100) to (100, 500) um
set kept {{met2 ( 100000 100000 ) ( * 500000 )}}

# A new segment given backwards is turned round to start on the kept wire.
puts "eco_metal: order: [ordered_statements $kept {{met2 ( 100000 700000 ) ( * 500000 )}}]"

# A segment that starts and ends 400 um away reaches nothing and must stop
# the stage.
ordered_statements $kept {{met2 ( 100000 700000 ) ( * 500000 )} {met2 ( 900000 900000 ) ( * 1200000 )}}
