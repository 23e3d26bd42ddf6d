# ============================================================================
# setup.tcl : settings and timing libraries for every stage
# ============================================================================

set flow_scripts [file dirname [info script]]
source [file join $flow_scripts config.tcl]
set flow_dir $::env(FLOW_DIR)

set_thread_count 8

# timing libraries
# From the clock tree on, a stage sets timing_corners before it sources this
# file and is timed at the slow and the fast corner. The SRAMs have a
# typical view only, which serves both.
if {[info exists timing_corners]} {
  define_corners {*}$timing_corners
  foreach corner $timing_corners {
    read_liberty -corner $corner [set ${corner}_lib]
    foreach master $sram_masters {
      read_liberty -corner $corner [file join $view_dir ${master}_TT_1p8V_25C.lib]
    }
  }
} else {
  read_liberty $slow_lib
  foreach master $sram_masters {
    read_liberty [file join $view_dir ${master}_TT_1p8V_25C.lib]
  }
}

# Reads the previous stage's database with its constraints and wire values.
proc load_stage {name} {
  read_db [file join $::flow_dir $name.odb]
  read_sdc $::flow_sdc
  source [file join $::platform_dir setRC.tcl]
  set_dont_use $::dont_use
}

# Setup and hold at each corner, and the clock trees at the slow one.
proc report_corners {} {
  foreach corner $::timing_corners {
    puts [format "corner %s: setup wns %.3f tns %.3f, hold wns %.3f tns %.3f ns" $corner \
      [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
      [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
  }
  report_clock_latency -scenes slow
  report_clock_skew -scenes slow
  report_clock_skew -hold -scenes fast
  foreach clock {core_clk apb_pclk} {
    puts [format "clock %s: mean arrival %.3f ns" $clock [mean_clock_arrival $clock slow]]
  }
}

# Extracted wires reach the timer through one SPEF file for each corner.
# The SDC is read again in between, so that port budgets count from the
# mean clock arrival with the wires, and the loads it sets are timed.
proc corner_spef {spef corner} {
  return "[file rootname $spef]_$corner.spef"
}

proc read_extracted {spef} {
  foreach pass {wires budgets} {
    foreach corner $::timing_corners {
      read_spef -corner $corner [corner_spef $spef $corner]
    }
    if {$pass eq "wires"} { read_sdc $::flow_sdc }
  }
}

# The wires are extracted from the DEF by the open tool, which is the one
# that sign-off runs. The router's own extractor gave 0.17 ns less setup
# slack on the same layout and the same rules.
proc time_extracted {spef def} {
  foreach corner $::timing_corners {
    exec env EXTRACT_DEF=$def EXTRACT_RC=[dict get $::corner_rc $corner] EXTRACT_SPEF=[corner_spef $spef $corner] \
      openroad -no_init -no_splash -threads 1 -exit [file join $::flow_scripts extract.tcl] >@ stdout 2>@ stderr
  }
  read_extracted $spef
}

# Setup and hold under a sign-off mode's constraints, which hold the test
# pins that the flow's own SDC leaves free.
proc report_mode {sdc spef} {
  set flow_sdc $::flow_sdc
  set ::flow_sdc $sdc
  read_extracted $spef
  foreach corner $::timing_corners {
    puts [format "mode %s, corner %s: setup wns %.3f, hold wns %.3f ns" [file rootname [file tail $sdc]] $corner \
      [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
  }
  set ::flow_sdc $flow_sdc
}

# Detailed route, then rounds of diodes on nets that still break an antenna
# rule, each followed by a route that mends the wires around them.
proc route_detail {report} {
  set layers [split $::signal_layers -]
  set options [list -output_drc $report -droute_end_iter 64 -verbose 1 \
    -bottom_routing_layer [lindex $layers 0] -top_routing_layer [lindex $layers 1]]
  detailed_route {*}$options
  for {set round 1} {$round <= $::antenna_rounds && [check_antennas] > 0} {incr round} {
    repair_antennas $::diode_master -ratio_margin $::antenna_margin
    detailed_route {*}$options
  }
}

# Port buffers are sized for their nets by the electrical repair alone.
# Timing repair may not resize them: the hold repair once left a buf_1
# driving 527 um from scan_in[4], and the setup repair sizes cells down
# for area where slack allows.
proc port_buffers {} {
  set names {}
  foreach term [[ord::get_db_block] getBTerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$term getSigType] in {POWER GROUND}} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match *buf_* [[$inst getMaster] getName]]} { lappend names [$inst getName] }
    }
  }
  return [lsort -unique $names]
}

# Setup repair also leaves the nets into SRAM inputs alone. It split off
# an SRAM address pin behind an inverter east of its macro, 517 um from the
# pin on the far side, which the electrical repair could not mend again
# (0.550 ns at ss against the specification's 0.5 ns).
proc sram_input_nets {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK" || [$iterm getNet] eq "NULL"} continue
      lappend names [[$iterm getNet] getName]
    }
  }
  return [lsort -unique $names]
}

proc repair_setup {margin} {
  set kept [port_buffers]
  set nets [sram_input_nets]
  set_dont_touch [get_cells $kept]
  set_dont_touch [get_nets $nets]
  repair_timing -setup -setup_margin $margin
  unset_dont_touch [get_cells $kept]
  unset_dont_touch [get_nets $nets]
}

# A hold cell that lands on a port buffer's net is moved to the loads that
# it feeds, so that the delay sits at the capturing register and the long
# wire keeps its driver.
proc repair_hold {margin} {
  set block [ord::get_db_block]
  set kept [port_buffers]
  set before [dict create]
  foreach inst [$block getInsts] { dict set before [$inst getName] 1 }

  set_dont_touch [get_cells $kept]
  repair_timing -hold -hold_margin $margin
  unset_dont_touch [get_cells $kept]

  set moved 0
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} continue
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
    set port_net 0
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal] && [[$iterm getInst] getName] in $kept} { set port_net 1 }
    }
    set output [$inst findITerm X]
    if {!$port_net || $output eq "NULL" || [$output getNet] eq "NULL"} continue
    set x 0
    set y 0
    set loads 0
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm getInst] eq $inst} continue
      set box [[$iterm getInst] getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr loads
    }
    if {$loads == 0} continue
    $inst setLocation [expr {$x / $loads}] [expr {$y / $loads}]
    incr moved
  }
  puts "hold: [llength $kept] port buffers kept, $moved hold cells on port nets moved to their loads"
}
