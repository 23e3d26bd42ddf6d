# ============================================================================
# report_clocks.tcl : clock insertion delay and skew at one corner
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
close $channel

set channel [open $report_file]
puts "report_clocks: $corner"
puts [read $channel]
close $channel
