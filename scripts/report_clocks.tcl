# ============================================================================
# report_clocks.tcl : clock insertion delay, skew and slew at one corner
# ============================================================================

source [file join [file dirname [info script]] .. flow config.tcl]
set flow_dir    $::env(FLOW_DIR)
set handoff_dir $::env(HANDOFF_DIR)
set corner      $::env(CLOCK_CORNER)
set report_file [file join $flow_dir clocks_$corner.rpt]
if {[info exists ::env(CLOCK_REPORT)]} { set report_file $::env(CLOCK_REPORT) }

set spef [file join $handoff_dir ${design}_$corner.spef]
if {![file exists $spef]} {
  error "report_clocks: no parasitics for corner $corner ($spef)"
}

# ============================================================================
# Used spares
# ============================================================================

# A spare flop named in the list is a register of the design and must be
# on a tree. Every other spare flop keeps its clock pin tied low.
set used_spares [dict create]
if {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne ""} {
  set used_file $::env(SPARES_USED)
  if {[catch {open $used_file} listing]} {
    error "report_clocks: cannot read the used spares list $used_file"
  }
  set number 0
  foreach line [split [read $listing] \n] {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    regexp {^(\S+)\s*(.*)$} $line -> name reason
    if {![regexp {^spare_c\d\d_(dff|nand2|nor2|inv|aoi21|oai21|mux2|buf)_\d+$} $name]} {
      error "report_clocks: $used_file:$number: $name names no spare that a change can use"
    }
    if {$reason eq ""} { error "report_clocks: $used_file:$number: $name has no reason" }
    if {[dict exists $used_spares $name]} { error "report_clocks: $used_file:$number: $name is listed twice" }
    dict set used_spares $name $reason
  }
  close $listing
}

# ============================================================================
# Design and parasitics
# ============================================================================

# The layout is the one whose wires the hand-off SPEF holds, the hand-off
# database unless CLOCK_DEF names a DEF.
if {[info exists ::env(CLOCK_DEF)]} {
  set layout $::env(CLOCK_DEF)
} else {
  set layout [file join $handoff_dir $design.odb]
}
if {![file exists $layout]} {
  error "report_clocks: no layout $layout"
}

# one corner loaded, as sign-off times it
read_liberty [file join $cell_lib_dir sky130_fd_sc_hd__$corner.lib]
foreach master $sram_masters {
  read_liberty [file join $view_dir ${master}_TT_1p8V_25C.lib]
}
if {[file extension $layout] eq ".def"} {
  read_lef $tech_lef
  read_lef $cell_lef
  foreach master $sram_masters {
    read_lef [file join $view_dir $master.lef]
  }
  read_def $layout
} else {
  read_db $layout
}
dict for {name reason} $used_spares {
  if {[get_cells -quiet $name] eq ""} {
    error "report_clocks: used spare $name is not in $layout"
  }
}
set clock_tree_built 1
read_sdc constraints/func.sdc
read_spef $spef

# ============================================================================
# Arrivals at the sinks
# ============================================================================

# Late arrivals of the rising edge at every register and SRAM clock pin.
# Skew here is the spread of all of them, not only of pairs that share a
# path, so it bounds what any path sees.
# The report is written under its run name and takes its own name only when
# complete, so that a failed run never leaves a report behind.
set channel [open $report_file.run w]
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
# reading does. A free spare flop has its clock pin tied low, so it is left
# out, and one that a tree does reach fails the report. A used spare flop
# is a sink like any other register.
set sinks [dict create]
set spares 0
set used_flops {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  if {[string match spare_c* $name]} {
    set owner [get_name [get_cells -of_objects $pin]]
    if {![dict exists $used_spares $owner]} {
      incr spares
      continue
    }
    lappend used_flops $name
  }
  dict set sinks $name 1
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
      if {[string match spare_c* $name] && ![dict exists $used_spares [get_name [get_cells -of_objects $pin]]]} {
        error "report_clocks: clock $clock reaches free spare pin $name"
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
foreach name $used_flops {
  if {![dict exists $reached $name]} {
    error "report_clocks: no tree reaches $name of a used spare flop"
  }
}
if {[dict size $reached] != [dict size $sinks]} {
  error "report_clocks: the trees reach [dict size $reached] of [dict size $sinks] clock pins"
}
puts "report_clocks: $spares free spare flop clock pins left out, [llength $used_flops] used spare flops reached"
puts $channel [format "%-10s %9d %9.1f  %s" all $all_count [expr {1000.0 * $all_slew}] $all_pin]

# register and SRAM clock pins alone
puts $channel ""
puts $channel [format "%-10s %9s %9s  %s" clock clock_pins slew_ps pin]
foreach row $sink_rows {
  puts $channel $row
}
close $channel
file rename -force $report_file.run $report_file

set channel [open $report_file]
puts "report_clocks: $design $corner"
puts [read $channel]
close $channel
