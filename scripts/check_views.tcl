# ============================================================================
# check_views.tcl : hand-off views against the routed block
# ============================================================================

set handoff_dir $::env(HANDOFF_DIR)
set reference   [expr {[info exists ::env(HANDOFF_REFERENCE)] ? $::env(HANDOFF_REFERENCE) : ""}]
set core_period [expr {[info exists ::env(HANDOFF_CORE_PERIOD)] ? $::env(HANDOFF_CORE_PERIOD) : ""}]
set view_dir    $::env(VIEW_DIR)
set design      [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "dfb"}]
set corners     $::env(VIEW_CORNERS)
set platform    [file join $::env(FLOW_HOME) platforms sky130hd]
set failures    {}

# A level that shares another's layout takes the netlist, DEF, LEF and SPEF
# from that level's folder and holds only its own constraints and views.
set layout_dir  $handoff_dir
if {[info exists ::env(HANDOFF_SHARED)] && $::env(HANDOFF_SHARED) ne ""} {
  set layout_dir $::env(HANDOFF_SHARED)
}

proc check {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass: $message"
  } else {
    puts "FAIL: $message"
    lappend ::failures $message
  }
}

# ============================================================================
# Ports of the routed netlist
# ============================================================================

# The netlist is linked against the LEF views alone.
suppress_message ORD 2011
read_lef [file join $platform lef sky130_fd_sc_hd.tlef]
read_lef [file join $platform lef sky130_fd_sc_hd_merged.lef]
foreach master {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} {
  read_lef [file join $view_dir $master.lef]
}
read_verilog [file join $layout_dir $design.v]
link_design $design

set ports [lsort [lmap term [[ord::get_db_block] getBTerms] { $term getName }]]
check {[llength $ports] > 0} "netlist has [llength $ports] ports"

# Die and pin section of a DEF, and size and pin sections of a LEF, as
# text, for the comparison of the two revisions. Antenna figures are left
# out, because the ECO can resize a cell behind an input pin.
proc def_outline {path} {
  set channel [open $path r]
  set die {}
  set pins {}
  set inside 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)} $line -> x0 y0 x1 y1]} {
      set die [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    } elseif {[string match "PINS *" $line]} {
      set inside 1
    } elseif {[string match "END PINS*" $line]} {
      break
    }
    if {$inside} { lappend pins $line }
  }
  close $channel
  return [list $die $pins]
}

proc lef_pins {path} {
  set channel [open $path r]
  set kept {}
  set pin ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*SIZE } $line]} { lappend kept $line }
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} { set pin $name }
    if {$pin ne "" && ![regexp {^\s*ANTENNA} $line]} { lappend kept $line }
    if {$pin ne "" && [string trim $line] eq "END $pin"} { set pin "" }
  }
  close $channel
  return $kept
}

# die of the routed layout, from the revision's DEF
lassign [def_outline [file join $layout_dir $design.def]] die def_pins
check {[llength $die] == 2} "DEF gives the die ($die)"
check {[llength $def_pins] > [llength $ports]} "DEF has a pin section of [llength $def_pins] lines"

# ============================================================================
# Abstract
# ============================================================================
read_lef [file join $layout_dir $design.lef]
set master [[ord::get_db] findMaster $design]
check {$master ne "NULL"} "LEF holds macro $design"
if {$master ne "NULL"} {
  set size [list [$master getWidth] [$master getHeight]]
  check {$size eq $die} "LEF size $size equals the die $die (database units)"

  set pins {}
  set layers {}
  set supplies {}
  foreach term [$master getMTerms] {
    set name [$term getName]
    set on {}
    foreach pin [$term getMPins] {
      foreach box [$pin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL"} { lappend on [$layer getName] }
      }
    }
    set on [lsort -unique $on]
    if {[$term getSigType] in {POWER GROUND}} {
      dict set supplies $name [list [$term getSigType] $on]
    } else {
      lappend pins $name
      dict incr layers [join $on +]
    }
  }
  check {[lsort $pins] eq $ports} "LEF signal pins ([llength $pins]) equal the netlist ports ([llength $ports])"
  check {[dict size $supplies] + [llength $pins] == [llength $ports] + 2} \
    "LEF pins ([expr {[dict size $supplies] + [llength $pins]}]) equal ports plus two supplies"
  check {[dict exists $supplies VDD] && [dict get $supplies VDD] eq {POWER met5}} "VDD is a power pin on met5"
  check {[dict exists $supplies VSS] && [dict get $supplies VSS] eq {GROUND met5}} "VSS is a ground pin on met5"
  dict for {layer count} $layers { puts "signal pins on $layer: $count" }
}

# ============================================================================
# Outline and pins against the engineering revision
# ============================================================================
if {$reference ne ""} {
  lassign [def_outline [file join $reference $design.def]] reference_die reference_pins
  check {$die eq $reference_die} "die $die equals the engineering revision's $reference_die"
  check {$def_pins eq $reference_pins} "DEF pins ([llength $def_pins] lines) equal the engineering revision's"
  set lef_own [lef_pins [file join $layout_dir $design.lef]]
  set lef_reference [lef_pins [file join $reference $design.lef]]
  check {[llength $lef_own] > 0 && $lef_own eq $lef_reference} \
    "LEF size and pins ([llength $lef_own] lines) equal the engineering revision's"
}

# ============================================================================
# Mode constraints
# ============================================================================

# Each SDC must read without this checkout, so it may not source a file or
# define a proc, and names no path of the checkout.
set checkout [file normalize [pwd]]
foreach mode {func shift capture} {
  set path [file join $handoff_dir ${design}_$mode.sdc]
  if {![file exists $path]} {
    check 0 "SDC of mode $mode exists"
    continue
  }
  set channel [open $path r]
  set text [read $channel]
  close $channel
  set clocks [regexp -all -line {^create_clock } $text]
  check {$clocks == 2} "SDC of mode $mode creates $clocks clocks"
  check {![regexp -line {^\s*(source|proc)\s} $text]} "SDC of mode $mode sources no file and defines no proc"
  check {[string first $checkout $text] < 0 && [string first /opt/signoff $text] < 0} \
    "SDC of mode $mode names no path of the checkout or of sign-off"

  # The speed grades share one layout, so the mission SDC is the one file
  # that tells them apart.
  if {$mode eq "func" && $core_period ne ""} {
    set period [expr {[regexp -line {^create_clock -name core_clk -period (\S+)} $text -> value] ? $value : "none"}]
    check {[string is double -strict $period] && abs($period - $core_period) < 0.0005} \
      "SDC of mode func gives core_clk $period ns, the level's $core_period ns"
  }
}

# ============================================================================
# Timing views
# ============================================================================

# Largest clock-to-output delay of each output, from the first entry of
# every delay table in its clock arcs.
proc clock_to_output {path} {
  set channel [open $path r]
  set delays {}
  set pin ""
  set clocked 0
  set table 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> name]} {
      set pin $name
    } elseif {[regexp {timing_type : (rising|falling)_edge} $line]} {
      set clocked 1
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set clocked 0
    } elseif {$clocked && [regexp {^\s*cell_(rise|fall)} $line]} {
      set table 1
    } elseif {$table && [regexp {values\("([-0-9.e]+)} $line -> value]} {
      set table 0
      if {![dict exists $delays $pin] || $value > [dict get $delays $pin]} {
        dict set delays $pin $value
      }
    }
  }
  close $channel
  return $delays
}

foreach corner $corners {
  set library ${design}_$corner
  set path [file join $handoff_dir $library.lib]
  if {[catch {read_liberty $path} message]} {
    check 0 "$library reads back ($message)"
    continue
  }
  set cell [get_lib_cells -quiet $library/$design]
  check {[llength $cell] == 1} "$library holds cell $design"
  if {[llength $cell] != 1} continue
  set names {}
  foreach pin [get_lib_pins $library/$design/*] {
    if {[$pin is_bus] || [$pin is_pwr_gnd]} continue
    lappend names [get_name $pin]
  }
  check {[lsort $names] eq $ports} "$library ports ([llength $names]) equal the netlist ports"

  # The view must carry its own corner's voltage and temperature.
  if {[regexp {^[a-z]+_(n?)(\d+)C_(\d)v(\d+)$} $corner -> minus degrees volts hundredths]} {
    set channel [open $path r]
    set header [read $channel 20000]
    close $channel
    set voltage [expr {$volts + "0.$hundredths"}]
    set temperature [expr {($minus eq "n" ? -1 : 1) * [scan $degrees %d]}]
    set found_voltage [expr {[regexp {nom_voltage\s*:\s*([-0-9.]+)} $header -> value] ? $value : "none"}]
    set found_temperature [expr {[regexp {nom_temperature\s*:\s*([-0-9.]+)} $header -> value] ? $value : "none"}]
    check {[string is double -strict $found_voltage] && abs($found_voltage - $voltage) < 0.001 &&
           [string is double -strict $found_temperature] && abs($found_temperature - $temperature) < 0.01} \
      "$library is at $found_voltage V and $found_temperature C, its corner's $voltage V and $temperature C"
  } else {
    check 0 "corner name $corner gives a voltage and a temperature"
  }

  set delays($corner) [clock_to_output $path]
  check {[dict size $delays($corner)] > 0} "$library has [dict size $delays($corner)] outputs with clock arcs"
}

# Corners are given from slow to fast, and each must be faster on every
# output than the one before, which a session with several corners loaded
# would break.
foreach slower [lrange $corners 0 end-1] faster [lrange $corners 1 end] {
  if {![info exists delays($slower)] || ![info exists delays($faster)]} {
    check 0 "clock-to-output of $faster against $slower"
    continue
  }
  set worse {}
  set worst 0.0
  dict for {pin delay} $delays($faster) {
    if {![dict exists $delays($slower) $pin]} {
      lappend worse $pin
      continue
    }
    set ratio [expr {$delay / [dict get $delays($slower) $pin]}]
    if {$ratio >= 1.0} { lappend worse $pin }
    set worst [expr {max($worst, $ratio)}]
  }
  check {[llength $worse] == 0 && [dict size $delays($faster)] == [dict size $delays($slower)]} \
    [format "clock-to-output at %s below %s on every output (largest ratio %.3f)" $faster $slower $worst]
}

# ============================================================================
# Parasitics
# ============================================================================

# Total wire capacitance falls from the max to the min extraction rules.
proc total_capacitance {path} {
  set channel [open $path r]
  set total 0.0
  set unit ""
  while {[gets $channel line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
      set total [expr {$total + [lindex $line 2]}]
    } elseif {[string match {\*C_UNIT *} $line]} {
      set unit [lrange $line 1 2]
    }
  }
  close $channel
  return [list $total $unit]
}

set previous ""
foreach corner $corners {
  set path [file join $layout_dir ${design}_$corner.spef]
  if {![file exists $path]} {
    check 0 "SPEF of $corner exists"
    continue
  }
  lassign [total_capacitance $path] total unit
  check {$total > 0} "SPEF of $corner: total net capacitance $total x $unit"
  if {$previous ne ""} {
    check {$total < $previous} "SPEF of $corner below the corner before"
  }
  set previous $total
}

if {[llength $failures]} {
  error "check_views: [llength $failures] checks failed"
}
puts "check_views: all checks passed"
