# ============================================================================
# dfb32.tcl : level parameters of dfb32, N = 32
# ============================================================================

# outline
# The core is sized from the synthesized netlist of the derivative's RTL
# freeze for 46% utilization, counted as for dfb: 346,036 um2 of cells
# with their scan twins and 8% growth, 1,716,413 um2 of macros and the
# taps.
set core_area       4648500

# design names
set instance_prefix "u_dfb."

# clock tree sink clusters
# Clusters span 160 um, so that a clock gate drives two leaves over about
# 75 um instead of a deeper branch, which set the spread of dfb's tree.
set clock_diameter  160
