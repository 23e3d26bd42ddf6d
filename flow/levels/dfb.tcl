# ============================================================================
# dfb.tcl : level parameters of dfb, N = 64
# ============================================================================

# outline
# The core was sized at RTL freeze for 46% utilization of the 75 MHz
# netlist. The 90 MHz grade shares the layout, so the core keeps that area
# and its utilization is reported against the target.
set core_area       5633639

# design names
set instance_prefix ""

# clock tree sink clusters
set clock_diameter  80
