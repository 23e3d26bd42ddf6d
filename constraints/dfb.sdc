# ============================================================================
# dfb.sdc : block constraints shared by every mode
# ============================================================================
# The mode file sets dfb_mode, core_period, apb_period, test_mode_value and
# scan_en_value before it sources this file.

# ============================================================================
# Port budgets by mode
# ============================================================================
if {$dfb_mode in {func flow}} {
  set smp_input   4.7
  set cel_output  6.7
  set apb_input   18.0
  set apb_output  18.0
} else {
  set smp_input   [expr {0.4 * $core_period}]
  set cel_output  [expr {0.4 * $core_period}]
  set apb_input   [expr {0.4 * $apb_period}]
  set apb_output  [expr {0.4 * $apb_period}]
}
set core_scan     [expr {0.4 * $core_period}]
set apb_scan      [expr {0.4 * $apb_period}]

# Crossings and reset releases are bounded by one period of the 90 MHz
# grade, which serves the 75 MHz grade on the same layout as well.
set crossing_max  11.1

# ============================================================================
# Clocks
# ============================================================================
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name apb_pclk -period $apb_period  [get_ports apb_pclk]

set_clock_uncertainty -setup 0.4  [all_clocks]
set_clock_uncertainty -hold  0.04 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ============================================================================
# Test pins and resets by mode
# ============================================================================
if {$test_mode_value ne ""} {
  # test_mode is static in each mode: it selects the reset bypass of both
  # reset synchronizers and nothing else.
  set_case_analysis $test_mode_value [get_ports test_mode]

  # The tester changes scan_en only while both clocks are stopped, so each
  # mode holds it at its own value and the unused flop input is not timed.
  set_case_analysis $scan_en_value [get_ports scan_en]
}

if {$dfb_mode eq "shift"} {
  # Both resets are held released while the chains shift, so that no
  # pattern is cleared mid-load.
  set_case_analysis 1 [get_ports {core_rst_n apb_presetn}]
}

# ============================================================================
# Drivers, loads and limits
# ============================================================================
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_transition 1.5 [current_design]

# ============================================================================
# Derates
# ============================================================================
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAMs have a typical view only, so their own delays are derated by 10%
# either way at every corner.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */sky130_sram_*]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */sky130_sram_*]

# ============================================================================
# Port budgets against the mean clock arrival
# ============================================================================
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside  [at_mean_arrival apb_pclk]

# west samples, core_clk
set smp_ports [get_ports smp_*]
set_input_delay {*}$core_outside -max $smp_input $smp_ports
set_input_delay {*}$core_outside -min 0.0        $smp_ports

# east cells, core_clk
set cel_ports [get_ports cel_*]
set_output_delay {*}$core_outside -max $cel_output $cel_ports
set_output_delay {*}$core_outside -min 0.0         $cel_ports

# APB, apb_pclk
set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay  {*}$apb_outside -max $apb_input  $apb_inputs
set_input_delay  {*}$apb_outside -min 0.0         $apb_inputs
set_output_delay {*}$apb_outside -max $apb_output $apb_outputs
set_output_delay {*}$apb_outside -min 0.0         $apb_outputs

# scan chains 0 to 6, core_clk
set core_scan_ports [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outs  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core_outside -max $core_scan $core_scan_ports
set_input_delay  {*}$core_outside -min 0.0        $core_scan_ports
set_output_delay {*}$core_outside -max $core_scan $core_scan_outs
set_output_delay {*}$core_outside -min 0.0        $core_scan_outs

# scan chain 7, apb_pclk
set_input_delay  {*}$apb_outside -max $apb_scan [get_ports {scan_in[7]}]
set_input_delay  {*}$apb_outside -min 0.0       [get_ports {scan_in[7]}]
set_output_delay {*}$apb_outside -max $apb_scan [get_ports {scan_out[7]}]
set_output_delay {*}$apb_outside -min 0.0       [get_ports {scan_out[7]}]

# scan enable, core_clk, which also reaches chain 7 across the clocks
set_input_delay {*}$core_outside -max $core_scan [get_ports scan_en]
set_input_delay {*}$core_outside -min 0.0        [get_ports scan_en]

if {$dfb_mode eq "flow"} {
  # The flow leaves scan_en free, so its path into chain 7 would fall under
  # the crossing bound below, although the tester changes it only with both
  # clocks stopped and every sign-off mode holds it constant. The layout
  # would then repair a path that no mode has.
  set_false_path -from [get_ports scan_en] -to [get_clocks apb_pclk]
}

# ============================================================================
# Resets
# ============================================================================
if {$dfb_mode ne "shift"} {
  # Both resets are asserted asynchronously and released through the
  # synchronizer of each domain (or, in test mode, by the tester with the
  # clocks stopped), so the ports keep a bound and no hold check. The APB
  # slave's synchronizer of the core reset is cleared by apb_presetn
  # itself, and its release only starts the sampling of core_rst_n.
  set_max_delay $crossing_max -ignore_clock_latency -from [get_ports {core_rst_n apb_presetn}]
  set_false_path -hold -from [get_ports {core_rst_n apb_presetn}]
}

# ============================================================================
# Crossings between core_clk and apb_pclk
# ============================================================================

# The APB request is synchronized in the core, and the address, write flag
# and write data that it carries are held from request to acknowledge, so
# these paths keep a bound and no hold check.
set_max_delay $crossing_max -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks core_clk]

# The acknowledge is synchronized in the APB domain, and the read data that
# it carries are held from acknowledge until the request falls, so these
# paths keep a bound and no hold check.
set_max_delay $crossing_max -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_pclk]
