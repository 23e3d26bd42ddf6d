# ============================================================================
# eco_metal_timing.tcl : timing through the nets of a metal change
# ============================================================================

source [file join [file dirname [info script]] config.tcl]
set eco_dir $::env(ECO_METAL_DIR)
set layout  $::env(ECO_TIMING_LAYOUT)
set sdc     $::env(ECO_TIMING_SDC)
set mode    [file rootname [file tail $sdc]]

if {[info exists ::env(THREADS)]} { set_thread_count $::env(THREADS) }

# ============================================================================
# Layout and extracted wires
# ============================================================================

# Setup is read at the slow corner on max wires and hold at the fast
# corner on min wires, as the routed stages time them. The SRAMs have a
# typical view only, which serves both.
define_corners slow fast
read_liberty -corner slow $slow_lib
read_liberty -corner fast $fast_lib
foreach corner {slow fast} {
  foreach master $sram_masters {
    read_liberty -corner $corner [file join $view_dir ${master}_TT_1p8V_25C.lib]
  }
}
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef [file join $view_dir $master.lef]
}
read_def [file join $eco_dir $layout.def]

# The SDC is read between two reads of the wires, so that the port
# budgets count from the mean clock arrival with wire delays. The clocks
# are propagated through the built tree.
set clock_tree_built 1
foreach pass {wires budgets} {
  read_spef -corner slow [file join $eco_dir ${layout}_max.spef]
  read_spef -corner fast [file join $eco_dir ${layout}_min.spef]
  if {$pass eq "wires"} { read_sdc $sdc }
}

# ============================================================================
# Changed nets
# ============================================================================
set channel [open [file join $eco_dir changed_nets.txt] r]
set names [split [string trim [read $channel]] \n]
close $channel
if {[llength $names] == 0} { error "eco_metal: timing: no changed nets listed" }

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set rows  {}
foreach name $names {
  set db_net [$block findNet $name]
  if {$db_net eq "NULL"} {
    lappend rows [list $name - - - - -]
    continue
  }
  set net [get_nets -quiet $name]
  if {[llength $net] != 1} { error "eco_metal: timing: net $name is not in the timing graph" }

  set wire [$db_net getWire]
  set length [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / double($dbu)}]

  # largest transition over the net's pins, which the slow corner sets
  set slew 0.0
  foreach pin [get_pins -of_objects $net] {
    set value [get_property $pin slew_max]
    if {[string is double -strict $value] && $value > $slew} { set slew $value }
  }

  set setup -
  foreach path [find_timing_paths -through $net -path_delay max -scenes slow] {
    set slack [get_property $path slack]
    if {$setup eq "-" || $slack < $setup} { set setup $slack }
  }
  set hold -
  foreach path [find_timing_paths -through $net -path_delay min -scenes fast] {
    set slack [get_property $path slack]
    if {$hold eq "-" || $slack < $hold} { set hold $slack }
  }
  lappend rows [list $name [llength [get_pins -of_objects $net]] $length $slew $setup $hold]
}

set table [file join $eco_dir timing ${layout}_$mode.txt]
file mkdir [file dirname $table]
set channel [open $table w]
foreach row $rows { puts $channel $row }
close $channel

# ============================================================================
# Report
# ============================================================================

# The change is printed against the base where the base was timed first.
if {$layout ne "dfb"} {
  puts "eco_metal: timing $mode: base figures of [llength $rows] nets written to $table"
  exit 0
}
set before {}
set base_table [file join $eco_dir timing base_$mode.txt]
if {[file exists $base_table]} {
  set channel [open $base_table r]
  foreach row [split [string trim [read $channel]] \n] { dict set before [lindex $row 0] $row }
  close $channel
}

proc figure {value format} {
  if {$value eq "-"} { return "-" }
  return [format $format $value]
}

proc change {name column format rows before} {
  set now [figure [lindex [lsearch -inline -exact -index 0 $rows $name] $column] $format]
  if {![dict exists $before $name]} { return $now }
  return "[figure [lindex [dict get $before $name] $column] $format] > $now"
}

puts [format "eco_metal: timing %-6s %-32s %5s  %-17s  %-13s  %-15s  %-15s" $mode net pins \
  "wire (um)" "slew ss (ns)" "setup ss (ns)" "hold ff (ns)"]
set worst_setup {}
set worst_hold  {}
set untimed 0
foreach row $rows {
  lassign $row name pins length slew setup hold
  puts [format "eco_metal: timing %-6s %-32s %5s  %-17s  %-13s  %-15s  %-15s" $mode $name $pins \
    [change $name 2 %.1f $rows $before] [change $name 3 %.3f $rows $before] \
    [change $name 4 %.3f $rows $before] [change $name 5 %.3f $rows $before]]
  if {$setup eq "-" && $hold eq "-"} {
    puts "eco_metal: timing $mode: net $name is on no timed path (tied, open or unclocked)"
    incr untimed
  }
  if {$setup ne "-" && ($worst_setup eq "" || $setup < [lindex $worst_setup 0])} { set worst_setup [list $setup $name] }
  if {$hold ne "-" && ($worst_hold eq "" || $hold < [lindex $worst_hold 0])} { set worst_hold [list $hold $name] }
}

set setup_text [expr {$worst_setup eq "" ? "none timed" : [format "%.3f ns (%s)" {*}$worst_setup]}]
set hold_text  [expr {$worst_hold eq "" ? "none timed" : [format "%.3f ns (%s)" {*}$worst_hold]}]
puts "eco_metal: worst setup $setup_text at ss, hold $hold_text at ff through the changed nets, $mode mode"
puts [format "eco_metal: design %s mode: setup wns %.3f ns at ss, hold wns %.3f ns at ff" $mode \
  [worst_slack -max -scene slow] [worst_slack -min -scene fast]]
