# ============================================================================
# clock_leaf.tcl : clock arrival and leaf load of one register
# ============================================================================

source [file join [file dirname [info script]] .. flow config.tcl]
set corner   $::env(LEAF_CORNER)
set register $::env(LEAF_REGISTER)
set spef     $::env(LEAF_SPEF)

foreach path [list $::env(LEAF_DEF) $spef] {
  if {![file exists $path]} {
    error "clock_leaf: no file $path"
  }
}

# one corner loaded, as sign-off times it
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef [file join $view_dir $master.lef]
}
read_liberty [file join $cell_lib_dir sky130_fd_sc_hd__$corner.lib]
foreach master $sram_masters {
  read_liberty [file join $view_dir ${master}_TT_1p8V_25C.lib]
}
read_def $::env(LEAF_DEF)
set clock_tree_built 1
read_sdc constraints/func.sdc
read_spef $spef

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set scene [sta::cmd_scene]

# ============================================================================
# Register and its clock pin
# ============================================================================

# The timer may read the brackets of a register name as a pattern, so the
# name is tried as given and then with the brackets escaped. A register is
# also found by its RTL name alone, without the suffix that synthesis adds
# after a dollar sign, which make would expand on a command line.
set escaped [string map {[ \\[ ] \\]} $register]
set cell [get_cells -quiet $register]
if {$cell eq ""} {
  set cell [get_cells -quiet $escaped]
}
if {$cell eq ""} {
  set matches {}
  foreach inst [$block getInsts] {
    if {[string first "$escaped\$" [$inst getName]] == 0} {
      lappend matches [$inst getName]
    }
  }
  if {[llength $matches] > 1} {
    error "clock_leaf: $register names [llength $matches] instances"
  }
  if {[llength $matches] == 1} {
    set cell [get_cells -quiet [lindex $matches 0]]
  }
}
if {[llength $cell] != 1} {
  error "clock_leaf: no instance $register in $::env(LEAF_DEF)"
}
set inst [sta::sta_to_db_inst $cell]

set clock_pin ""
foreach pin [all_registers -clock_pins] {
  if {[get_cells -of_objects $pin] eq $cell} {
    set clock_pin $pin
  }
}
if {$clock_pin eq ""} {
  error "clock_leaf: $register is not a clocked register"
}

proc slew {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

proc place {inst} {
  set box [$inst getBBox]
  return [format "%.2f %.2f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# ============================================================================
# Leaf driver and its net
# ============================================================================
set clock_net [get_nets -of_objects $clock_pin]
set driver    [lindex [sta::net_driver_pins $clock_net] 0]
if {$driver eq ""} {
  error "clock_leaf: clock net of $register has no driver"
}
if {[$driver is_top_level_port]} {
  error "clock_leaf: $register is clocked straight from port [get_full_name $driver]"
}
set leaf      [get_cells -of_objects $driver]
set leaf_inst [sta::sta_to_db_inst $leaf]

# A buffer has one input and a clock gate takes the clock on CLK.
set inputs [get_pins -of_objects $leaf -filter "direction == input"]
set leaf_input ""
if {[llength $inputs] == 1} {
  set leaf_input $inputs
} else {
  set leaf_input [get_pins -quiet -of_objects $leaf -filter "name == CLK"]
}
if {$leaf_input eq ""} {
  error "clock_leaf: no clock input on [get_full_name $leaf]"
}

set net_name [get_full_name $clock_net]
set loads    [llength [get_pins -of_objects $clock_net -filter "direction == input"]]

# The routed length is read from the report file of the wire length
# command, whose log line cannot be caught in Tcl.
close [file tempfile length_file clock_leaf.wl]
report_wire_length -net $clock_net -detailed_route -file $length_file
set length ""
set channel [open $length_file]
foreach line [split [read $channel] "\n"] {
  if {[lindex $line 0] eq "drt:" && [lindex $line 1] eq $net_name} {
    set length [lindex $line 2]
  }
}
close $channel
file delete $length_file
if {![string is double -strict $length]} {
  error "clock_leaf: no routed length for $net_name"
}

# ============================================================================
# Report
# ============================================================================
set early [get_property $clock_pin arrival_min_rise]
set late  [get_property $clock_pin arrival_max_rise]
foreach value [list $early $late] {
  if {![string is double -strict $value]} {
    error "clock_leaf: no clock arrival at [get_full_name $clock_pin]"
  }
}

puts [format "clock_leaf: %s" $corner]
puts [format "  %-22s %s at %s um" register [get_full_name $cell] [place $inst]]
puts [format "  %-22s %s" clock_pin [get_full_name $clock_pin]]
puts [format "  %-22s %.3f ns early, %.3f ns late" arrival $early $late]
puts [format "  %-22s %.1f ps" pin_slew [expr {1000.0 * [slew $clock_pin]}]]
puts [format "  %-22s %s (%s) at %s um" leaf [get_full_name $leaf] [get_property $leaf ref_name] [place $leaf_inst]]
puts [format "  %-22s %s" net $net_name]
puts [format "  %-22s %d" load_pins $loads]
puts [format "  %-22s %.2f fF" pin_cap [expr {1e15 * [$clock_net pin_capacitance $scene max]}]]
puts [format "  %-22s %.2f fF" wire_cap [expr {1e15 * [$clock_net wire_capacitance $scene max]}]]
puts [format "  %-22s %.2f fF" total_cap [expr {1e15 * [$clock_net capacitance $scene max]}]]
puts [format "  %-22s %.1f um" wire_length $length]
puts [format "  %-22s %.1f ps" leaf_input_slew [expr {1000.0 * [slew $leaf_input]}]]
puts [format "  %-22s %.1f ps" leaf_output_slew [expr {1000.0 * [slew $driver]}]]
