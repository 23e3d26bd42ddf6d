# ============================================================================
# report_clocks.tcl : clock insertion delay, skew and slew at one corner
# ============================================================================

source [file join [file dirname [info script]] .. flow config.tcl]
set flow_dir    $::env(FLOW_DIR)
set handoff_dir $::env(HANDOFF_DIR)
set corner      $::env(CLOCK_CORNER)
set report_file [file join $flow_dir clocks_$corner.rpt]

set spef [file join $handoff_dir dfb_$corner.spef]
if {![file exists $spef]} {
  error "report_clocks: no parasitics for corner $corner ($spef)"
}

# one corner loaded, as sign-off times it
read_liberty [file join $cell_lib_dir sky130_fd_sc_hd__$corner.lib]
foreach master $sram_masters {
  read_liberty [file join $view_dir ${master}_TT_1p8V_25C.lib]
}
read_db [file join $flow_dir 11_finish.odb]
set clock_tree_built 1
read_sdc constraints/func.sdc
read_spef $spef

# ============================================================================
# Arrivals at the sinks
# ============================================================================

# Late arrivals of the rising edge at every register and SRAM clock pin.
# Skew here is the spread of all of them, not only of pairs that share a
# path, so it bounds what any path sees.
set channel [open $report_file w]
puts $channel [format "%-10s %-9s %6s %9s %9s %9s %9s" clock sinks count min_ns mean_ns max_ns skew_ns]
foreach clock {core_clk apb_pclk} {
  set flops  {}
  set macros {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {[string match "*u_macro/*" [get_full_name $pin]]} {
      lappend macros $pin
    } else {
      lappend flops $pin
    }
  }
  if {[llength $flops] == 0} {
    error "report_clocks: clock $clock reaches no register"
  }
  foreach {kind pins} [list registers $flops srams $macros] {
    if {[llength $pins] == 0} continue
    set arrivals {}
    foreach pin $pins {
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival]} {
        error "report_clocks: no arrival at [get_full_name $pin]"
      }
      lappend arrivals $arrival
    }
    set arrivals [lsort -real $arrivals]
    set low  [lindex $arrivals 0]
    set high [lindex $arrivals end]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts $channel [format "%-10s %-9s %6d %9.3f %9.3f %9.3f %9.3f" \
      $clock $kind [llength $pins] $low $mean $high [expr {$high - $low}]]
  }
}

# ============================================================================
# Slew in the trees
# ============================================================================

# Each tree is walked from its source port, net by net, through buffers,
# gates and muxes, down to the register and SRAM clock pins. The slew is
# read at every input pin on the way, the sinks included. A register or
# SRAM clock pin that no walk reaches fails the report, as a missing
# reading does. The spare flops have their clock pins tied low until an
# ECO uses them, so they are left out, and one that a tree does reach
# fails the report.
set sinks [dict create]
set spares 0
foreach pin [all_registers -clock_pins] {
  if {[string match spare_c* [get_full_name $pin]]} {
    incr spares
    continue
  }
  dict set sinks [get_full_name $pin] 1
}

puts $channel ""
puts $channel [format "%-10s %9s %9s  %s" clock tree_pins slew_ps pin]
set reached   [dict create]
set all_count 0
set all_slew  -1.0
set all_pin   ""
set sink_rows {}
foreach clock {core_clk apb_pclk} {
  set nets    [get_nets [get_full_name [get_property [get_clocks $clock] sources]]]
  set visited [dict create]
  set count   0
  set worst   -1.0
  set worst_pin ""
  set sink_count 0
  set sink_worst -1.0
  set sink_pin   ""
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    set net_name [get_full_name $net]
    if {[dict exists $visited $net_name]} continue
    dict set visited $net_name 1
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set name [get_full_name $pin]
      if {[string match spare_c* $name]} {
        error "report_clocks: clock $clock reaches spare pin $name"
      }
      set slew -1.0
      foreach edge {rise fall} {
        set value [get_property $pin slew_max_$edge]
        if {![string is double -strict $value]} {
          error "report_clocks: no slew at $name"
        }
        set slew [expr {max($slew, $value)}]
      }
      incr count
      if {$slew > $worst} {
        set worst     $slew
        set worst_pin $name
      }
      if {[dict exists $sinks $name]} {
        dict set reached $name 1
        incr sink_count
        if {$slew > $sink_worst} {
          set sink_worst $slew
          set sink_pin   $name
        }
        continue
      }
      # An output without a net, as on the antenna load buffers, gives
      # the object NULL in the router's timer.
      set outputs [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == output"]
      foreach output $outputs {
        set output_net [get_nets -quiet -of_objects $output]
        if {$output_net ne "" && $output_net ne "NULL"} {
          lappend nets $output_net
        }
      }
    }
  }
  if {$count == 0} {
    error "report_clocks: clock $clock reaches no pin"
  }
  puts $channel [format "%-10s %9d %9.1f  %s" $clock $count [expr {1000.0 * $worst}] $worst_pin]
  lappend sink_rows [format "%-10s %9d %9.1f  %s" $clock $sink_count [expr {1000.0 * $sink_worst}] $sink_pin]
  incr all_count $count
  if {$worst > $all_slew} {
    set all_slew $worst
    set all_pin  $worst_pin
  }
}
if {[dict size $reached] != [dict size $sinks]} {
  error "report_clocks: the trees reach [dict size $reached] of [dict size $sinks] clock pins"
}
puts "report_clocks: $spares spare flop clock pins left out"
puts $channel [format "%-10s %9d %9.1f  %s" all $all_count [expr {1000.0 * $all_slew}] $all_pin]

# register and SRAM clock pins alone
puts $channel ""
puts $channel [format "%-10s %9s %9s  %s" clock clock_pins slew_ps pin]
foreach row $sink_rows {
  puts $channel $row
}
close $channel

set channel [open $report_file]
puts "report_clocks: $corner"
puts [read $channel]
close $channel
