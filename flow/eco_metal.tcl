# ============================================================================
# eco_metal.tcl : metal-only change on the spare cells
# ============================================================================

source [file join [file dirname [info script]] config.tcl]
set eco_dir  $::env(ECO_METAL_DIR)
set base_def $::env(ECO_BASE_DEF)
set change   $::env(ECO_CHANGE)
file mkdir [file join $eco_dir logs]

if {[info exists ::env(THREADS)]} { set_thread_count $::env(THREADS) }

# ============================================================================
# Settings
# ============================================================================

# The change is routed on met1 to met3 only, so that met4, via3, via4 and
# met5 keep their masks.
set eco_bottom_layer met1
set eco_top_layer    met3

# ============================================================================
# Layout record
# ============================================================================

proc read_layout {def} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach master $::sram_masters {
    read_lef [file join $::view_dir $master.lef]
  }
  read_def $def
  return [ord::get_db_block]
}

# Shapes of a net, wire or special wire, each via by its name and origin.
proc net_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        lappend shapes [list via [$via getName] {*}[$shape getViaXY]]
      } else {
        set box [$shape getBox]
        lappend shapes [list [[$shape getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} { set via [$sbox getBlockVia] }
        set shape [list via [$via getName] {*}[$sbox getViaXY]]
      } else {
        set shape [list [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
      if {[$sbox getWireShapeType] ne "NONE"} { lappend shape [$sbox getWireShapeType] }
      lappend shapes $shape
    }
  }
  return [lsort $shapes]
}

proc net_connections {net} {
  set ends {}
  foreach iterm [$net getITerms] {
    lappend ends "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend ends "PIN/[$bterm getName]"
  }
  return [lsort $ends]
}

# Cells, pins, outline and every net's ends and shapes. Supply nets keep
# their ends out, since every cell's supply pins are on them.
proc layout_record {block} {
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  set pins {}
  foreach bterm [$block getBTerms] {
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set pins [$bterm getName] [list [[$bterm getNet] getName] [lsort $boxes]]
  }
  set die  [$block getDieArea]
  set core [$block getCoreArea]
  set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax] [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
  set ends {}
  set shapes {}
  set supplies {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} {
      dict set supplies $name [net_shapes $net]
      continue
    }
    dict set ends $name [net_connections $net]
    dict set shapes $name [net_shapes $net]
  }
  return [dict create cells $cells pins $pins outline $outline ends $ends shapes $shapes supplies $supplies]
}

# Names under KEY whose values differ between two records, or that only
# one record has.
proc record_differences {base now key {skip {}}} {
  set before [dict get $base $key]
  set after  [dict get $now $key]
  set names {}
  dict for {name value} $before {
    if {$name in $skip} continue
    if {![dict exists $after $name] || [dict get $after $name] ne $value} { lappend names $name }
  }
  dict for {name value} $after {
    if {$name in $skip} continue
    if {![dict exists $before $name]} { lappend names $name }
  }
  return $names
}

# Each difference is printed, and any at all stops the stage.
proc require_same {base now what keys {skip {}}} {
  set failed 0
  foreach key $keys {
    set names [record_differences $base $now $key $skip]
    if {[llength $names] == 0} continue
    puts "eco_metal: $what: [llength $names] of $key differ from the base, such as [lrange $names 0 4]"
    set failed 1
  }
  if {$failed} { error "eco_metal: $what: the layout differs from the base outside the change" }
  puts "eco_metal: $what: [join $keys {, }] equal to the base"
}

# ============================================================================
# Base and change
# ============================================================================
set block [read_layout $base_def]
set base  [layout_record $block]

puts "eco_metal: change [file tail $change]"
source $change

set edited [layout_record $block]
require_same $base $edited "change" {cells pins outline supplies}
set changed [record_differences $base $edited ends]
if {[llength $changed] == 0} {
  error "eco_metal: the change connects nothing differently"
}
foreach name $changed {
  puts "eco_metal: changed net $name: [dict get $edited ends $name]"
}

# A changed net loses its whole wire, so a net whose base wire reaches
# above the routing layers would change the masks that the ECO must keep.
set top_number [[[ord::get_db_tech] findLayer $eco_top_layer] getNumber]
foreach name $changed {
  if {![dict exists $base shapes $name]} continue
  set upper 0
  foreach shape [dict get $base shapes $name] {
    if {[lindex $shape 0] eq "via"} {
      set via [[ord::get_db_tech] findVia [lindex $shape 1]]
      if {$via eq "NULL"} { set via [$block findVia [lindex $shape 1]] }
      set layer [$via getTopLayer]
    } else {
      set layer [[ord::get_db_tech] findLayer [lindex $shape 0]]
    }
    if {[$layer getNumber] > $top_number} { incr upper }
  }
  if {$upper > 0} {
    error "eco_metal: changed net $name has $upper base shapes above $eco_top_layer, which rerouting would remove"
  }
}

# ============================================================================
# Held wiring
# ============================================================================

# The router moves the wires of neighbours even when they are fixed or
# dont_touch. Every net outside the change is therefore made special, with
# its shapes as special wires, which the router keeps as they are. The
# changed nets lose their wires and are routed anew.
set tech [ord::get_db_tech]
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {[$net getName] in $changed} {
    set base_length([$net getName]) [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    continue
  }
  set shapes [net_shapes $net]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  $net setSpecial
  incr held
  if {[llength $shapes] == 0} continue
  set swire [odb::dbSWire_create $net ROUTED]
  foreach shape $shapes {
    if {[lindex $shape 0] eq "via"} {
      set via [$tech findVia [lindex $shape 1]]
      if {$via eq "NULL"} { set via [$block findVia [lindex $shape 1]] }
      odb::dbSBox_create $swire $via [lindex $shape 2] [lindex $shape 3] NONE
    } else {
      odb::dbSBox_create $swire [$tech findLayer [lindex $shape 0]] {*}[lrange $shape 1 4] NONE
    }
  }
}
puts "eco_metal: $held nets held as special wires"

# ============================================================================
# Route
# ============================================================================
set drc_report [file join $eco_dir logs eco_metal_drc.rpt]
set start [clock milliseconds]
set_routing_layers -signal $eco_bottom_layer-$eco_top_layer
global_route -allow_congestion
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1 \
  -bottom_routing_layer $eco_bottom_layer -top_routing_layer $eco_top_layer
set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
puts [format "eco_metal: %d nets routed in %.1f s" [llength $changed] $seconds]

set channel [open $drc_report r]
set violations [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
puts "eco_metal: $violations routing violations"
if {$violations > 0} {
  error "eco_metal: routing leaves $violations violations, see $drc_report"
}

set routed [layout_record $block]
require_same $base $routed "routing" {cells pins outline supplies}
require_same $base $routed "routing" {shapes} $changed
foreach name $changed {
  if {[llength [dict get $edited ends $name]] > 1 && [llength [dict get $routed shapes $name]] == 0} {
    error "eco_metal: changed net $name has no wire after routing"
  }
}

# The held shapes are dropped before the scratch DEF is written, since a
# DEF path cannot carry a patch of odd width and height as a special wire.
# Only the changed nets are taken from that DEF.
foreach net [$block getNets] {
  if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND}} { $net destroySWires }
}
set scratch_def [file join $eco_dir logs scratch.def]
write_def $scratch_def

# ============================================================================
# Patched DEF
# ============================================================================

# The base DEF is copied line by line, and the entries of the changed nets
# in its NETS section are replaced by their routed entries from the scratch
# DEF. New nets are added at the end of the section.
proc def_entries {path names} {
  set entries {}
  set channel [open $path r]
  set section ""
  set current ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^NETS } $line]} { set section nets; continue }
    if {[regexp {^END NETS} $line]} break
    if {$section ne "nets"} continue
    if {$current eq "" && [regexp {^\s*- (\S+)} $line -> name] && $name in $names} {
      set current $name
      dict set entries $name {}
    }
    if {$current ne ""} {
      dict lappend entries $current $line
      if {[regexp {;\s*$} $line]} { set current "" }
    }
  }
  close $channel
  return $entries
}

set entries [def_entries $scratch_def $changed]
if {[dict size $entries] != [llength $changed]} {
  error "eco_metal: the scratch DEF holds [dict size $entries] of the [llength $changed] changed nets"
}

set patched_def [file join $eco_dir dfb.def]
set input  [open $base_def r]
set output [open $patched_def w]
set section ""
set skipping 0
set replaced {}
while {[gets $input line] >= 0} {
  if {[regexp {^NETS (\d+) ;} $line -> count]} {
    set added [llength [lmap name $changed { if {[dict exists $base ends $name]} continue; set name }]]
    puts $output "NETS [expr {$count + $added}] ;"
    set section nets
    continue
  }
  if {$section eq "nets" && [regexp {^END NETS} $line]} {
    foreach name $changed {
      if {$name ni $replaced} { puts $output [join [dict get $entries $name] \n] }
    }
    set section ""
  }
  if {$section eq "nets"} {
    if {!$skipping && [regexp {^\s*- (\S+)} $line -> name] && [dict exists $entries $name]} {
      puts $output [join [dict get $entries $name] \n]
      lappend replaced $name
      set skipping 1
    }
    if {$skipping} {
      if {[regexp {;\s*$} $line]} { set skipping 0 }
      continue
    }
  }
  puts $output $line
}
close $input
close $output
puts "eco_metal: [llength $replaced] net entries replaced, [expr {[llength $changed] - [llength $replaced]}] added"

# ============================================================================
# Patched layout against the base
# ============================================================================
ord::clear
set block   [read_layout $patched_def]
set patched [layout_record $block]
require_same $base $patched "patched DEF" {cells pins outline supplies}
require_same $base $patched "patched DEF" {ends shapes} $changed
foreach name $changed {
  if {[dict get $patched ends $name] ne [dict get $edited ends $name]} {
    error "eco_metal: patched DEF: net $name does not connect as the change does"
  }
  if {[dict get $patched shapes $name] ne [dict get $routed shapes $name]} {
    error "eco_metal: patched DEF: the wire of net $name is not the one routed"
  }
}

set dbu [$block getDefUnits]
foreach name $changed {
  set wire [[$block findNet $name] getWire]
  set before [expr {[info exists base_length($name)] ? $base_length($name) : 0}]
  set after  [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
  puts [format "eco_metal: net %s: %d pins, wire %.1f um in the base, %.1f um now" $name \
    [llength [dict get $patched ends $name]] [expr {$before / double($dbu)}] [expr {$after / double($dbu)}]]
}

set antennas [check_antennas]
if {$antennas > 0} {
  error "eco_metal: $antennas antenna violations on the patched layout"
}

write_verilog [file join $eco_dir dfb.v]

# ============================================================================
# GDS
# ============================================================================
set gds_script [file join [file dirname [info script]] .. scripts def_to_gds.py]
exec klayout -zz -r $gds_script -rd source=$patched_def -rd lyt=[file join $eco_dir sky130hd.lyt] \
  -rd views=$view_dir -rd out=[file join $eco_dir dfb.gds] >@ stdout 2>@ stderr
