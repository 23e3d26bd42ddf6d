# ============================================================================
# synth.tcl : gatesyn synthesis of a level at the slow corner
# ============================================================================

set out_dir  [lindex $argv 0]
set view_dir [lindex $argv 1]
set sources  [lrange $argv 2 end]
set design   [expr {[info exists env(DESIGN)] ? $env(DESIGN) : "dfb"}]
set platform [file join $env(FLOW_HOME) platforms sky130hd]
set cell_lib [file join $env(PDK_ROOT) sky130A libs.ref sky130_fd_sc_hd lib sky130_fd_sc_hd__ss_100C_1v60.lib]
file mkdir $out_dir

set_thread_count 8

# ============================================================================
# Libraries
# ============================================================================

# The cell library comes first, since it sets the units. The SRAM views are
# the run-time copies without the 0.04 ns pin limit.
read_liberty $cell_lib
read_liberty [file join $view_dir sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib]
read_liberty [file join $view_dir sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib]
read_lef -tech [file join $platform lef sky130_fd_sc_hd.tlef]

# Flip-flops are kept to the three kinds that have a scan twin of the same
# pins (dfxtp, dfrtp, dfstp), so the scan swap after the floorplan is one
# for one. Latches and the platform's unusable cells are barred as well.
set_dont_use {
  sky130_fd_sc_hd__dfbb* sky130_fd_sc_hd__dfrbp* sky130_fd_sc_hd__dfrtn*
  sky130_fd_sc_hd__dfsbp* sky130_fd_sc_hd__dfxbp* sky130_fd_sc_hd__edf*
  sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__dlx*
  sky130_fd_sc_hd__dlr* sky130_fd_sc_hd__dlclkp* sky130_fd_sc_hd__probe*
  sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__clkdlybuf4s*
}

# ============================================================================
# Design
# ============================================================================
read_rtl -top $design {*}$sources

# Registers keep their names and polarity for sign-off's register-by-register
# comparison with the RTL, which cannot follow joined or constant registers.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

link_design $design

# The instantiated clock gates stay, also one whose enable is constant.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*" *]

read_sdc -read_dir /opt/signoff constraints/flow.sdc

# Synthesis derates late paths 5% beyond layout's 5%, which leaves room for
# the clock tree's own derate and skew.
set_timing_derate -late 1.10

# ============================================================================
# Synthesis
# ============================================================================
synthesize -effort medium

# ============================================================================
# Results
# ============================================================================
report_results                      > [file join $out_dir results.rpt]
report_cell_usage                   > [file join $out_dir cells.rpt]
report_design_area                  > [file join $out_dir area.rpt]
report_checks -path_count 20        > [file join $out_dir checks.rpt]
report_wns                          > [file join $out_dir wns.rpt]
report_tns                          > [file join $out_dir tns.rpt]
write_register_record               [file join $out_dir registers.txt]
write_netlist                       [file join $out_dir $design.v]
