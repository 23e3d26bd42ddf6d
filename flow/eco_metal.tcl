# ============================================================================
# eco_metal.tcl : metal-only change on the spare cells
# ============================================================================

source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] eco_metal_lib.tcl]
set eco_dir  $::env(ECO_METAL_DIR)
set base_def $::env(ECO_BASE_DEF)
set change   $::env(ECO_CHANGE)
file mkdir [file join $eco_dir logs]

if {[info exists ::env(THREADS)]} { set_thread_count $::env(THREADS) }

# ============================================================================
# Settings
# ============================================================================

# New wiring is routed on met1 to met3 only, so that met4, via3, via4 and
# met5 keep their masks.
set eco_bottom_layer met1
set eco_top_layer    met3

# ============================================================================
# Base and change
# ============================================================================
set block [read_layout $base_def]
set base  [layout_record $block]
set tech  [ord::get_db_tech]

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

# ============================================================================
# Kept base wiring
# ============================================================================

# Each changed net keeps the part of its base wire that still joins the
# pins it keeps, and its new pins join that part at the node on met1 to
# met3 nearest to them. A kept part that reaches met4 or met5 stays as
# drawn, so only the pruned part must keep below met3.
#
# A pin that moves to another net must be reachable there. Any met1 over
# it, such as a run of a spare row's tie wire that carries on to the other
# spares, is therefore dropped too. The parts that this splits are joined
# again by the router at the ends of the cut, and a kept pin that loses
# its contact is routed again like a new one.
set top_number    [layer_number $eco_top_layer]
set bottom_number [layer_number $eco_bottom_layer]
set clearance     [[$tech findLayer met1] getSpacing]

set moving {}
foreach name $changed {
  set before [expr {[dict exists $base ends $name] ? [dict get $base ends $name] : {}}]
  foreach end [dict get $edited ends $name] {
    if {$end ni $before} { lappend moving $end }
  }
}

# met1 around each li1 pin that moves
set cover_of {}
set cover_bins {}
foreach end $moving {
  foreach box [end_boxes $block $end] {
    lassign $box layer x1 y1 x2 y2
    if {$layer ne "li1"} continue
    set cover [list met1 [expr {$x1 - $clearance}] [expr {$y1 - $clearance}] [expr {$x2 + $clearance}] [expr {$y2 + $clearance}]]
    dict lappend cover_of $end $cover
    dict set cover_bins "[expr {$x1 / 10000}] [expr {$y1 / 10000}]" 1
    dict set cover_bins "[expr {$x2 / 10000}] [expr {$y2 / 10000}]" 1
  }
}
set covers [concat {*}[dict values $cover_of]]

# A net outside the change whose met1 runs over a moving pin is routed
# again around it, such as the tie wire of a spare row over the output of
# one of its spares. Nets on a non-default rule (clock nets) stay.
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || $name in $changed || [$net getNonDefaultRule] ne "NULL"
      || ![dict exists $base shapes $name]} continue
  set over 0
  foreach shape [dict get $base shapes $name] {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape - - x1 y1
      lassign $shape - - x2 y2
    } elseif {[lindex $shape 0] eq "met1"} {
      lassign $shape - x1 y1 x2 y2
    } else continue
    if {![in_new_bins $cover_bins 10000 [expr {$x1 - 2000}] [expr {$y1 - 2000}] [expr {$x2 + 2000}] [expr {$y2 + 2000}]]} continue
    if {[boxes_touch [shape_boxes $shape] $covers]} { set over 1; break }
  }
  if {!$over} continue
  lappend changed $name
  puts "eco_metal: net $name runs over a moving pin and is routed again there"
}

set base_lines [def_entries $base_def $changed]

foreach name $changed {
  set before [expr {[dict exists $base ends $name] ? [dict get $base ends $name] : {}}]
  set after  [dict get $edited ends $name]
  set kept_ends    [lmap end $after { if {$end ni $before} continue; set end }]
  set new_ends     [lmap end $after { if {$end in $before} continue; set end }]
  set removed_ends [lmap end $before { if {$end in $after} continue; set end }]
  dict set plan $name new_ends $new_ends
  dict set plan $name detached {}
  dict set plan $name targets {}
  dict set plan $name statements {}
  dict set plan $name shapes {}

  set statements {}
  set texts {}
  if {[dict exists $base_lines $name]} {
    lassign [entry_wiring [dict get $base_lines $name]] header texts
    set statements [lmap text $texts { statement_shape $text }]
  }
  set read_shapes [lsort [lmap statement $statements { lindex $statement 0 }]]
  set base_shapes [expr {[dict exists $base shapes $name] ? [dict get $base shapes $name] : {}}]
  if {$read_shapes ne $base_shapes} {
    error "eco_metal: changed net $name: the wiring read from the base DEF differs from the database"
  }
  if {[llength $statements] == 0} continue

  # pins taken off, and met1 over those that move
  set off {}
  set cover {}
  foreach end $removed_ends { lappend off {*}[end_boxes $block $end] }
  dict for {end boxes} $cover_of {
    if {$end ni $after} { lappend cover {*}$boxes }
  }
  set usable {}
  set cut {}
  for {set i 0} {$i < [llength $statements]} {incr i} {
    set boxes [shape_boxes [lindex $statements $i 0]]
    if {[boxes_touch $boxes $off]} continue
    if {[boxes_touch $boxes $cover]} {
      foreach node [lindex $statements $i 1] { dict set cut $node 1 }
      continue
    }
    lappend usable $i
  }
  set usable_statements [lmap i $usable { lindex $statements $i }]

  # anchors at kept pins
  set anchors {}
  foreach statement $usable_statements {
    if {[lindex $statement 2] eq "rect"} continue
    set boxes [shape_boxes [lindex $statement 0]]
    foreach end $kept_ends {
      set pins [end_boxes $block $end]
      if {![boxes_touch $boxes $pins]} continue
      foreach node [lindex $statement 1] {
        if {[lsearch -exact -index 0 $pins [lindex $node 0]] >= 0} { dict set anchors $node $end }
      }
    }
  }
  set reached [lsort -unique [dict values $anchors]]
  set rejoined [lmap end $kept_ends { if {$end in $reached} continue; set end }]
  set joining [concat $new_ends $rejoined]

  # parts of the usable wire that hold kept pins
  set parts {}
  set seen {}
  foreach node [dict keys $anchors] {
    if {[dict exists $seen $node]} continue
    set part {}
    foreach other [joined_nodes $usable_statements $node] {
      dict set seen $other 1
      dict set part $other 1
    }
    lappend parts $part
  }

  # a node for each part to be joined at
  set targets {}
  if {[llength $parts] > 1 || ([llength $parts] == 1 && [llength $joining] > 0)} {
    set joined_part -1
    if {[llength $joining] > 0} {
      set best {}
      # A join on met2 or met3 is taken where the kept wire has one, since
      # new met1 that ends on kept met1 beside the cells' pins can leave a
      # spacing fault within the net.
      foreach end $joining {
        lassign [box_center [end_boxes $block $end]] x y
        set index 0
        foreach part $parts {
          set found [nearest_node $usable_statements $part $x $y [expr {$bottom_number + 1}] $top_number]
          if {$found eq ""} {
            set found [nearest_node $usable_statements $part $x $y $bottom_number $top_number]
          }
          if {$found ne "" && ($best eq "" || [lindex $found 1] < [lindex $best 1])} {
            set best [list {*}$found $end $index]
          }
          incr index
        }
      }
      if {$best eq ""} {
        error "eco_metal: changed net $name: its kept wire has no node on $eco_bottom_layer to $eco_top_layer for the new pins"
      }
      lassign $best target distance end joined_part
      lappend targets $target
      puts [format "eco_metal: net %s: new pins join the base wire at %s (%.3f, %.3f), %.1f um from %s" $name \
        [lindex $target 0] [expr {[lindex $target 1] / 1000.0}] [expr {[lindex $target 2] / 1000.0}] \
        [expr {$distance / 1000.0}] $end]
    }
    # Where dropped met1 splits the wire, each part rejoins at every node
    # of the cut, so that only the run over the pin is routed again. Any
    # other part rejoins at its node nearest to the pins taken off. A cut
    # that splits nothing leaves a dead end, which is pruned.
    set split [expr {[llength $cover] > 0 ? $cover : $off}]
    set index 0
    foreach part $parts {
      set ends_of_cut {}
      if {[llength $parts] > 1} {
        foreach statement $usable_statements {
          foreach node [lindex $statement 1] {
            set number [layer_number [lindex $node 0]]
            if {[dict exists $cut $node] && [dict exists $part $node] && $number >= $bottom_number
                && $number <= $top_number && $node ni $ends_of_cut} { lappend ends_of_cut $node }
          }
        }
      }
      if {[llength $ends_of_cut] > 0} {
        foreach node $ends_of_cut {
          lappend targets $node
          puts [format "eco_metal: net %s: cut part rejoins at %s (%.3f, %.3f)" $name \
            [lindex $node 0] [expr {[lindex $node 1] / 1000.0}] [expr {[lindex $node 2] / 1000.0}]]
        }
        incr index
        continue
      }
      if {$index != $joined_part} {
        lassign [box_center $split] x y
        set found [nearest_node $usable_statements $part $x $y $bottom_number $top_number]
        if {$found eq ""} {
          # A part with no wire to end on, a lone contact, goes, and its
          # pins are routed again.
          foreach node [dict keys $anchors] {
            if {![dict exists $part $node]} continue
            lappend rejoined [dict get $anchors $node]
            dict unset anchors $node
          }
          incr index
          continue
        }
        lappend targets [lindex $found 0]
        puts [format "eco_metal: net %s: split part rejoins at %s (%.3f, %.3f)" $name \
          [lindex $found 0 0] [expr {[lindex $found 0 1] / 1000.0}] [expr {[lindex $found 0 2] / 1000.0}]]
      }
      incr index
    }
  }
  foreach target $targets { dict set anchors $target target }
  set rejoined [lsort -unique $rejoined]
  set reached  [lmap end $reached { if {$end in $rejoined} continue; set end }]
  set joining  [concat $new_ends $rejoined]

  # pruning
  set kept {}
  if {[dict size $anchors] > 0} {
    set kept [lmap j [kept_statements $usable_statements $anchors] { lindex $usable $j }]
  }
  set dropped {}
  set upper {}
  for {set i 0} {$i < [llength $statements]} {incr i} {
    if {$i in $kept} continue
    set shape [lindex $statements $i 0]
    lappend dropped $shape
    if {[shape_top $shape] > $top_number} { lappend upper $shape }
  }
  if {[llength $upper] > 0} {
    error "eco_metal: changed net $name: pruning removes [llength $upper] base shapes above $eco_top_layer, such as [lindex $upper 0]"
  }
  set kept_statements [lmap i $kept { lindex $statements $i }]
  foreach statement $kept_statements {
    if {[boxes_touch [shape_boxes [lindex $statement 0]] $off]} {
      error "eco_metal: changed net $name: a kept shape [lindex $statement 0] still touches a pin taken off the net"
    }
  }

  # Every kept pin must stay joined to a node that the router joins, or to
  # the other kept pins where nothing is routed.
  set first [lindex [dict keys $anchors] 0]
  foreach node [dict keys $anchors] {
    set joined [joined_nodes $kept_statements $node]
    if {[llength $targets] > 0} {
      set found 0
      foreach target $targets { if {$target in $joined} { set found 1 } }
    } else {
      set found [expr {$first in $joined}]
    }
    if {!$found} { error "eco_metal: changed net $name: its kept wire does not join [dict get $anchors $node]" }
  }

  dict set plan $name targets $targets
  dict set plan $name detached [expr {[llength $targets] > 0 ? $reached : {}}]
  dict set plan $name new_ends $joining
  dict set plan $name statements [lmap i $kept { lindex $texts $i }]
  dict set plan $name shapes [lmap statement $kept_statements { lindex $statement 0 }]
  puts [format "eco_metal: net %s: keeps %d of %d base shapes, drops %d, %d pins kept, %d new, %d taken off, %d joined again" \
    $name [llength $kept] [llength $statements] [llength $dropped] [llength $reached] [llength $new_ends] \
    [llength $removed_ends] [llength $rejoined]]
}

# ============================================================================
# Held wiring
# ============================================================================

# The router moves the wires of neighbours even when they are fixed or
# dont_touch. Every net outside the change is therefore made special, with
# its shapes as special wires, which the router keeps as they are.
proc hold_shapes {net shapes} {
  set tech  [ord::get_db_tech]
  set block [ord::get_db_block]
  if {[llength $shapes] == 0} return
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

# A changed net holds its kept shapes the same way. Where it needs new
# wire, its kept pins leave it during the route and a block pin on each
# join node stands for them, so that the router connects only the new pins
# and the join nodes and ends on the kept wire, which is of the same net.
set held 0
set stand_ins {}
set detached {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set wire [$net getWire]
  if {$name in $changed} {
    set base_length($name) [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    hold_shapes $net [dict get $plan $name shapes]
    set targets [dict get $plan $name targets]
    if {[llength $targets] > 0} {
      foreach iterm [$net getITerms] {
        if {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" ni [dict get $plan $name detached]} continue
        lappend detached iterm $iterm $net
        $iterm disconnect
      }
      foreach bterm [$net getBTerms] {
        if {"PIN/[$bterm getName]" ni [dict get $plan $name detached]} continue
        lappend detached bterm $bterm $net
        $bterm disconnect
      }
      foreach target $targets {
        lassign $target layer x y
        set half [expr {[[$tech findLayer $layer] getWidth] / 2}]
        set bterm [odb::dbBTerm_create $net eco_target_[llength $stand_ins]]
        $bterm setSigType SIGNAL
        $bterm setIoType INOUT
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$x - $half}] [expr {$y - $half}] \
          [expr {$x + $half}] [expr {$y + $half}]
        $bpin setPlacementStatus PLACED
        lappend stand_ins $bterm
      }
    } elseif {[llength [dict get $plan $name new_ends]] == 0} {
      $net setSpecial
    }
    continue
  }
  set shapes [net_shapes $net]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  $net setSpecial
  incr held
  hold_shapes $net $shapes
}
puts "eco_metal: $held nets held as special wires, [llength $stand_ins] nodes of kept wires to route to"

# ============================================================================
# Route
# ============================================================================
set drc_report [file join $eco_dir logs eco_metal_drc.rpt]
set start [clock milliseconds]
set_routing_layers -signal $eco_bottom_layer-$eco_top_layer
global_route -allow_congestion
if {[catch {
  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1 \
    -bottom_routing_layer $eco_bottom_layer -top_routing_layer $eco_top_layer
} message]} {
  error "eco_metal: routing fails: $message"
}
set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
puts [format "eco_metal: %d nets routed in %.1f s" [llength $changed] $seconds]

# Kept pins are off their net during the route, so the router sees the
# kept shapes on them as shorts, too close or too small. A violation at a
# kept shape between a changed net and only its own detached pins, or a
# small area inside a kept shape at such a pin, is left out of the count,
# because both belong to one net in the layout and were clean in the base.
set detached_pins {}
set at_kept_pins {}
set kept_boxes {}
foreach {kind term net} $detached {
  if {$kind ne "iterm"} continue
  set name [$net getName]
  set pin "[[$term getInst] getName]/[[$term getMTerm] getName]"
  dict lappend detached_pins $name $pin
  set pins [end_boxes $block $pin]
  foreach shape [dict get $plan $name shapes] {
    if {![dict exists $kept_boxes $name]} {
      dict set kept_boxes $name [concat {*}[lmap kept [dict get $plan $name shapes] { shape_boxes $kept }]]
    }
    if {![boxes_touch [shape_boxes $shape] $pins]} continue
    foreach box [shape_boxes $shape] { dict lappend at_kept_pins $name $box }
  }
}

# The new wire of each such net. A violation that touches it is counted,
# even between the net and its own pins, since the base was clean without
# it: a new wire that ends too close to a kept one of its own net on met1
# left a spacing fault that sign-off found.
set new_boxes {}
foreach name [dict keys $detached_pins] {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} continue
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      set record [list via [$via getName] {*}[$shape getViaXY]]
    } else {
      set box [$shape getBox]
      set record [list [[$shape getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach box [shape_boxes $record] { dict lappend new_boxes $name $box }
  }
}

set channel [open $drc_report r]
set report [read $channel]
close $channel
set violations 0
set set_aside 0
foreach {all type sources x1 y1 x2 y2 layer} [regexp -all -inline \
    {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = \(\s*(\S+),\s*(\S+)\) - \(\s*(\S+),\s*(\S+)\) on Layer (\S+)} $report] {
  incr violations
  set sources [split [string trim $sources] " "]
  set nets  [lmap source $sources { if {![string match net:* $source]} continue; string range $source 4 end }]
  set terms [lmap source $sources { if {![string match iterm:* $source]} continue; string range $source 6 end }]
  set name [lindex $nets 0]
  if {[llength $nets] != 1 || [llength $nets] + [llength $terms] != [llength $sources]
      || ![dict exists $detached_pins $name]} continue
  set own 1
  foreach term $terms {
    if {$term ni [dict get $detached_pins $name]} { set own 0 }
  }
  set inside 0
  foreach box [expr {[dict exists $at_kept_pins $name] ? [dict get $at_kept_pins $name] : {}}] {
    lassign $box box_layer bx1 by1 bx2 by2
    if {$box_layer eq $layer && round($x1 * 1000) >= $bx1 && round($y1 * 1000) >= $by1
        && round($x2 * 1000) <= $bx2 && round($y2 * 1000) <= $by2} { set inside 1 }
  }
  set box [list $layer [expr {round($x1 * 1000)}] [expr {round($y1 * 1000)}] [expr {round($x2 * 1000)}] [expr {round($y2 * 1000)}]]
  set near [expr {[dict exists $kept_boxes $name] && [boxes_touch [list $box] [dict get $kept_boxes $name]]}]
  set new  [expr {[dict exists $new_boxes $name] && [boxes_touch [list $box] [dict get $new_boxes $name]]}]
  if {$own && !$new && (([llength $terms] > 0 && $near) || $inside)} {
    puts "eco_metal: set aside $type on $layer at ($x1, $y1) between $name and its own pins"
    incr set_aside
  }
}
if {[regexp -all -line {^\s*violation type} $report] != $violations} {
  error "eco_metal: cannot read every violation in $drc_report"
}
set violations [expr {$violations - $set_aside}]
puts "eco_metal: $violations routing violations"
if {$violations > 0} {
  error "eco_metal: routing leaves $violations violations, see $drc_report"
}

# The router cures an antenna violation with a diode in place of filler,
# which a metal-only change cannot take.
set diodes {}
foreach inst [$block getInsts] {
  if {[dict exists $base cells [$inst getName]] || [[$inst getMaster] getName] ne $diode_master} continue
  set nets [lmap iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
    [$iterm getNet] getName
  }]
  lappend diodes "[$inst getName] on $nets"
}
if {[llength $diodes] > 0} {
  error "eco_metal: routing: [llength $diodes] antenna violations, cured by diodes that a metal-only change cannot add: [lrange $diodes 0 4]"
}

# stand-in pins out, kept pins back
foreach bterm $stand_ins { odb::dbBTerm_destroy $bterm }
foreach {kind term net} $detached { $term connect $net }
foreach name $changed {
  set net [$block findNet $name]
  if {[$net isSpecial]} { $net clearSpecial }
}

set routed [layout_record $block]
require_same $base $routed "routing" {cells pins outline supplies}
require_same $base $routed "routing" {shapes} $changed
foreach name $changed {
  if {[dict get $routed ends $name] ne [dict get $edited ends $name]} {
    error "eco_metal: routing: net $name does not connect as the change does"
  }
  set wire [[$block findNet $name] getWire]
  if {[llength [dict get $plan $name new_ends]] > 0 && $wire eq "NULL"} {
    error "eco_metal: changed net $name has no wire after routing"
  }
}

# The held and kept shapes are dropped before the scratch DEF is written,
# since a DEF path cannot carry a patch of odd width and height as a
# special wire. Only the new wiring of the changed nets is taken from it.
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$net isSpecial] || [$net getName] in $changed} { $net destroySWires }
}
foreach name $changed {
  dict set plan $name new_shapes [net_shapes [$block findNet $name]]
}
set scratch_def [file join $eco_dir logs scratch.def]
write_def $scratch_def

# ============================================================================
# Patched DEF
# ============================================================================

# A changed net's entry takes its pins from the scratch DEF, and its
# wiring is the kept base statements followed by the new ones.
set scratch_lines [def_entries $scratch_def $changed]
if {[dict size $scratch_lines] != [llength $changed]} {
  error "eco_metal: the scratch DEF holds [dict size $scratch_lines] of the [llength $changed] changed nets"
}
set entries {}
foreach name $changed {
  lassign [entry_wiring [dict get $scratch_lines $name]] header texts
  set read_shapes [lsort [lmap text $texts { lindex [statement_shape $text] 0 }]]
  if {$read_shapes ne [dict get $plan $name new_shapes]} {
    error "eco_metal: changed net $name: the new wiring read from the scratch DEF differs from the database"
  }
  set kept [dict get $plan $name statements]
  if {[llength $kept] > 0} {
    set texts [ordered_statements $kept $texts]
  }
  set statements [concat $kept $texts]
  set lines $header
  set first 1
  foreach statement $statements {
    lappend lines "      [expr {$first ? {+ ROUTED} : {NEW}}] $statement"
    set first 0
  }
  lset lines end "[lindex $lines end] ;"
  dict set entries $name $lines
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

set channel [open [file join $eco_dir changed_nets.txt] w]
puts $channel [join $changed \n]
close $channel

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
  set expected [lsort [concat [dict get $plan $name shapes] [dict get $plan $name new_shapes]]]
  if {[dict get $patched shapes $name] ne $expected} {
    error "eco_metal: patched DEF: the wire of net $name is not the kept and routed one"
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

set new_shapes {}
foreach name $changed {
  dict set new_shapes $name [dict get $plan $name new_shapes]
}
check_patched $block $patched $new_shapes

write_verilog [file join $eco_dir dfb.v]

# ============================================================================
# GDS
# ============================================================================
set gds_script [file join [file dirname [info script]] .. scripts def_to_gds.py]
exec klayout -zz -r $gds_script -rd source=$patched_def -rd lyt=[file join $eco_dir sky130hd.lyt] \
  -rd views=$view_dir -rd out=[file join $eco_dir dfb.gds] >@ stdout 2>@ stderr
