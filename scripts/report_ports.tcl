# ============================================================================
# report_ports.tcl : timing, slew and placement at the port groups
# ============================================================================

source [file join [file dirname [info script]] .. flow config.tcl]
set corner      $::env(PORT_CORNER)
set layout_file $::env(PORT_LAYOUT)
set spef_file   $::env(PORT_SPEF)
set sdc_file    $::env(PORT_SDC)
set report_file $::env(PORT_REPORT)

foreach path [list $layout_file $sdc_file] {
  if {![file exists $path]} { error "report_ports: $path is missing" }
}
if {![file exists $spef_file]} {
  error "report_ports: no parasitics for corner $corner ($spef_file)"
}
set cell_lib [file join $cell_lib_dir sky130_fd_sc_hd__$corner.lib]
if {![file exists $cell_lib]} {
  error "report_ports: no cell library for corner $corner"
}

# one corner loaded, as sign-off times it
read_liberty $cell_lib
foreach master $sram_masters {
  read_liberty [file join $view_dir ${master}_TT_1p8V_25C.lib]
}
if {[file extension $layout_file] eq ".odb"} {
  read_db $layout_file
} else {
  read_lef $tech_lef
  read_lef $cell_lef
  foreach master $sram_masters {
    read_lef [file join $view_dir $master.lef]
  }
  read_def $layout_file
}

# The port budgets count from the mean clock arrival, which the SDC
# measures as it is read, so the wires must be loaded first.
read_spef $spef_file
set clock_tree_built 1
read_sdc $sdc_file

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Drivers without parasitics
# ============================================================================

# The drivers that the SPEF leaves out are listed, so that a path on one of
# them fails below rather than being timed on pin loads alone. Unused
# outputs and tie cells are expected in the list.
set unannotated [dict create]
sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set heading ""
foreach line [split $annotation \n] {
  if {[string trim $line] eq ""} continue
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count heading]} continue
  if {$heading eq "" || ![regexp {^\s+(\S+)$} $line -> name]} {
    error "report_ports: unparsed annotation line '$line'"
  }
  dict set unannotated $name $heading
}

# ============================================================================
# Port cones
# ============================================================================
set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}

proc is_register {cell} {
  expr {[dict exists $::registers [get_full_name $cell]] || [get_property $cell is_macro]}
}

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc distance {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

# Distances are Manhattan, from the centre of the pin shape to the centre
# of the register cell.
proc cell_centre {cell} {
  centre [[sta::sta_to_db_inst $cell] getBBox]
}

proc number {value what} {
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "report_ports: no reading of $what ($value)"
  }
  return $value
}

# Pins, cells and end registers between a port net and the registers next
# to it: forward through the loads of an input, back through the drivers
# of an output.
proc cone {net direction} {
  if {$direction eq "input"} {
    lassign {input output} enter leave
  } else {
    lassign {output input} enter leave
  }
  set queue [list $net]
  set seen  [dict create [get_full_name $net] 1]
  set pins  {}
  set cells [dict create]
  set ends  [dict create]
  while {[llength $queue]} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach pin [get_pins -of_objects $net] {
      lappend pins $pin
      if {[get_property $pin direction] ne $enter} continue
      set cell [$pin instance]
      if {[is_register $cell]} {
        dict set ends [get_full_name $cell] $cell
        continue
      }
      dict set cells [get_full_name $cell] $cell
      foreach other [get_pins -of_objects $cell -filter "direction == $leave"] {
        set next [$other net]
        if {$next eq "NULL" || [dict exists $seen [get_full_name $next]]} continue
        dict set seen [get_full_name $next] 1
        lappend queue $next
      }
    }
  }
  list $pins $cells $ends
}

proc is_delay_cell {cell} {
  set master [get_property $cell ref_name]
  foreach pattern {sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal* sky130_fd_sc_hd__clkdlybuf*} {
    if {[string match $pattern $master]} { return 1 }
  }
  expr {[string match hold* [get_full_name $cell]] && [get_property $cell is_buffer]}
}

set top_pins [dict create]
set iterator [[sta::top_instance] pin_iterator]
while {[$iterator has_next]} {
  set pin [$iterator next]
  dict set top_pins [get_full_name $pin] $pin
}
$iterator finish

# ============================================================================
# Readings by port
# ============================================================================
set groups {
  smp      input  {smp_*}
  cel      output {cel_*}
  apb_in   input  {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}
  apb_out  output {apb_prdata* apb_pready apb_pslverr}
  scan_in  input  {scan_in*}
  scan_out output {scan_out*}
}

set readings [dict create]
foreach {group direction patterns} $groups {
  set ports {}
  foreach name [lsort -dictionary [dict keys $top_pins]] {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { lappend ports $name }
    }
  }
  if {[llength $ports] == 0} { error "report_ports: no port in group $group" }
  dict set readings $group ports $ports
  dict set readings $group unused {}
  dict set readings $group delay_cells {}
  dict set readings $group registers [dict create]

  foreach name $ports {
    set pin [dict get $top_pins $name]
    if {[sta::pin_direction $pin] ne $direction} {
      error "report_ports: $name is no $direction"
    }
    set here [centre [[$block findBTerm $name] getBBox]]
    set net  [[$pin term] net]

    # An input that drives no cell has no path to read, so it is listed
    # apart from the figures.
    if {[llength [get_pins -of_objects $net -filter "direction == $direction"]] == 0} {
      dict lappend readings $group unused $name
      continue
    }
    if {$direction eq "input" && [dict exists $unannotated $name]} {
      error "report_ports: $name has no parasitics"
    }
    lassign [cone $net $direction] pins cells ends
    if {[dict size $ends] == 0} { error "report_ports: $name reaches no register" }

    set slew    [number [get_property $pin slew_max] "slew at $name"]
    set slew_at $name
    foreach other $pins {
      set other_name [get_full_name $other]
      if {[get_property $other direction] eq "output" && [dict exists $unannotated $other_name]} {
        error "report_ports: $other_name on the path of $name has no parasitics"
      }
      set other_slew [number [get_property $other slew_max] "slew at $other_name"]
      if {$other_slew > $slew} {
        set slew    $other_slew
        set slew_at $other_name
      }
    }
    if {![dict exists $readings $group slew] || [dict get $readings $group slew] < $slew} {
      dict set readings $group slew    $slew
      dict set readings $group slew_at $slew_at
    }

    set reach 0.0
    foreach {register cell} $ends {
      set gap [distance $here [cell_centre $cell]]
      set reach [expr {max($reach, $gap)}]
      if {![dict exists $readings $group registers $register] || [dict get $readings $group registers $register] < $gap} {
        dict set readings $group registers $register $gap
      }
    }

    set delays {}
    foreach {cell_name cell} $cells {
      if {[is_delay_cell $cell]} { lappend delays $cell_name }
    }
    dict set readings $group delay_cells [lsort -unique [concat [dict get $readings $group delay_cells] $delays]]

    dict set readings $group port $name [list \
      [number [get_property $pin slack_max] "setup slack at $name"] \
      [number [get_property $pin slack_min] "hold slack at $name"] \
      $slew $reach [dict size $ends] [llength $delays]]
  }
}

# ============================================================================
# Scan chains
# ============================================================================

# The next scan input or scan port on a chain, through buffers and
# inverters. A net that reaches two scan inputs stops the report, since
# the chain would fork there.
proc next_link {net} {
  set queue [list $net]
  set found {}
  while {[llength $queue]} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach port [get_ports -quiet -of_objects $net] {
      if {[string match scan_out* [get_full_name $port]]} { lappend found [list port [get_full_name $port]] }
    }
    foreach pin [get_pins -of_objects $net] {
      if {[get_property $pin direction] ne "input"} continue
      set cell [$pin instance]
      if {[is_register $cell]} {
        if {[$pin port_name] eq "SCD"} { lappend found [list flop $cell] }
        continue
      }
      if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        foreach out [get_pins -of_objects $cell -filter "direction == output"] {
          if {[$out net] ne "NULL"} { lappend queue [$out net] }
        }
      }
    }
  }
  if {[llength $found] != 1} {
    error "report_ports: scan link from [get_full_name $net] reaches [llength $found] scan inputs or ports"
  }
  lindex $found 0
}

set chains {}
foreach name [dict get $readings scan_in ports] {
  if {![regexp {^scan_in\[(\d+)\]$} $name -> chain]} { error "report_ports: unexpected scan port $name" }
  set start [centre [[$block findBTerm $name] getBBox]]
  set link  [next_link [[[dict get $top_pins $name] term] net]]
  if {[lindex $link 0] ne "flop"} { error "report_ports: $name reaches no flop" }
  set first  [lindex $link 1]
  set flops  0
  set passed [dict create]
  while {[lindex $link 0] eq "flop"} {
    set last [lindex $link 1]
    if {[dict exists $passed [get_full_name $last]]} { error "report_ports: chain $chain loops at [get_full_name $last]" }
    dict set passed [get_full_name $last] 1
    incr flops
    set output [get_pins -of_objects $last -filter "direction == output"]
    if {[llength $output] != 1 || [$output net] eq "NULL"} {
      error "report_ports: chain $chain stops at [get_full_name $last]"
    }
    set link [next_link [$output net]]
  }
  if {[lindex $link 1] ne "scan_out\[$chain\]"} {
    error "report_ports: chain $chain ends at [lindex $link 1]"
  }
  set end [centre [[$block findBTerm [lindex $link 1]] getBBox]]
  lappend chains [list $chain $flops \
    [distance $start [cell_centre $first]] [distance [cell_centre $last] $end] \
    [get_full_name $first] [get_full_name $last]]
}

# ============================================================================
# Report
# ============================================================================
set channel [open $report_file w]
puts $channel "corner       $corner"
puts $channel "layout       $layout_file"
puts $channel "parasitics   $spef_file"
puts $channel "constraints  $sdc_file"

puts $channel ""
puts $channel "port groups"
puts $channel [format "%-9s %6s %9s %9s %8s %9s %7s %6s" \
  group ports setup_ns hold_ns slew_ns reach_um regs delays]
foreach {group direction patterns} $groups {
  set rows [dict values [dict get $readings $group port]]
  set setup [tcl::mathfunc::min {*}[lmap row $rows { lindex $row 0 }]]
  set hold  [tcl::mathfunc::min {*}[lmap row $rows { lindex $row 1 }]]
  set slew  [tcl::mathfunc::max {*}[lmap row $rows { lindex $row 2 }]]
  set reach [tcl::mathfunc::max {*}[lmap row $rows { lindex $row 3 }]]
  puts $channel [format "%-9s %6d %9.3f %9.3f %8.3f %9.1f %7d %6d" \
    $group [llength [dict get $readings $group ports]] $setup $hold $slew $reach \
    [dict size [dict get $readings $group registers]] [llength [dict get $readings $group delay_cells]]]
}
foreach {group direction patterns} $groups {
  foreach name [dict get $readings $group unused] {
    puts $channel "$group: $name drives no cell and is left out of the figures"
  }
}

# largest transition of each group
puts $channel ""
puts $channel "largest transition"
puts $channel [format "%-9s %8s  %s" group slew_ns pin]
foreach {group direction patterns} $groups {
  puts $channel [format "%-9s %8.3f  %s" $group [dict get $readings $group slew] [dict get $readings $group slew_at]]
}

# worst ports by setup slack
puts $channel ""
puts $channel "worst ports by setup slack"
puts $channel [format "%-9s %-16s %9s %9s %8s %9s %5s %6s" \
  group port setup_ns hold_ns slew_ns reach_um regs delays]
foreach {group direction patterns} $groups {
  set ranked [lsort -real -index 1 [lmap {name row} [dict get $readings $group port] { list $name {*}$row }]]
  foreach row [lrange $ranked 0 4] {
    puts $channel [format "%-9s %-16s %9.3f %9.3f %8.3f %9.1f %5d %6d" $group {*}$row]
  }
}

# distance of the port registers from their pins
puts $channel ""
puts $channel "port registers"
puts $channel [format "%-9s %-12s %6s %9s %9s" group registers count mean_um max_um]
foreach {group prefix} [list smp ${instance_prefix}u_in.* cel * apb_in * apb_out *] {
  set gaps {}
  dict for {register gap} [dict get $readings $group registers] {
    if {[string match $prefix $register]} { lappend gaps $gap }
  }
  if {[llength $gaps] == 0} { error "report_ports: no $prefix register at the $group ports" }
  puts $channel [format "%-9s %-12s %6d %9.1f %9.1f" $group $prefix [llength $gaps] \
    [expr {[tcl::mathop::+ {*}$gaps] / [llength $gaps]}] [tcl::mathfunc::max {*}$gaps]]
}

# scan chain ends
puts $channel ""
puts $channel "scan chains"
puts $channel [format "%-6s %6s %9s %9s  %-s" chain flops in_um out_um "first and last flop"]
foreach row $chains {
  lassign $row chain flops in_gap out_gap first last
  puts $channel [format "%-6d %6d %9.1f %9.1f  %s  %s" $chain $flops $in_gap $out_gap $first $last]
}
close $channel

set channel [open $report_file]
puts "report_ports: $design $corner"
puts [read $channel]
close $channel
