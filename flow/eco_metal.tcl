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

# New wiring is routed on met1 to met3 only, so that met4, via3, via4 and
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
# Wire geometry
# ============================================================================

proc layer_number {name} {
  return [[[ord::get_db_tech] findLayer $name] getNumber]
}

# Boxes of a via on each of its layers, relative to its origin.
proc via_boxes {name} {
  if {[info exists ::via_cache($name)]} { return $::via_cache($name) }
  set via [[ord::get_db_tech] findVia $name]
  if {$via eq "NULL"} { set via [[ord::get_db_block] findVia $name] }
  if {$via eq "NULL"} { error "eco_metal: unknown via $name" }
  set boxes {}
  foreach box [$via getBoxes] {
    lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set ::via_cache($name) $boxes
  return $boxes
}

proc via_layers {name} {
  set via [[ord::get_db_tech] findVia $name]
  if {$via eq "NULL"} { set via [[ord::get_db_block] findVia $name] }
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

# Boxes of one shape in the record's form, on every layer it covers.
proc shape_boxes {shape} {
  if {[lindex $shape 0] ne "via"} { return [list [lrange $shape 0 4]] }
  lassign $shape - name x y
  set boxes {}
  foreach box [via_boxes $name] {
    lassign $box layer x1 y1 x2 y2
    lappend boxes [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
  }
  return $boxes
}

# Highest layer of a shape, by number.
proc shape_top {shape} {
  if {[lindex $shape 0] eq "via"} { return [layer_number [lindex [via_layers [lindex $shape 1]] 1]] }
  return [layer_number [lindex $shape 0]]
}

# Pin shapes of a net end, an instance pin or a block pin.
proc end_boxes {block end} {
  set boxes {}
  if {[string match PIN/* $end]} {
    foreach bpin [[$block findBTerm [string range $end 4 end]] getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    return $boxes
  }
  set slash [string last / $end]
  set inst [$block findInst [string range $end 0 [expr {$slash - 1}]]]
  foreach pair [[$inst findITerm [string range $end [expr {$slash + 1}] end]] getGeometries] {
    lassign $pair layer rect
    lappend boxes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
  }
  return $boxes
}

proc boxes_touch {first second} {
  foreach a $first {
    lassign $a layer ax1 ay1 ax2 ay2
    foreach b $second {
      lassign $b other bx1 by1 bx2 by2
      if {$layer eq $other && $ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2} { return 1 }
    }
  }
  return 0
}

proc group_root {parents index} {
  upvar $parents parent
  while {$parent($index) != $index} {
    set parent($index) $parent($parent($index))
    set index $parent($index)
  }
  return $index
}

# Items that touch, directly or through others, share a group. Each item
# is a list of boxes, and the group of each item is returned in order.
proc touching_groups {items} {
  set count [llength $items]
  for {set i 0} {$i < $count} {incr i} { set parent($i) $i }
  set boxes {}
  set i 0
  foreach item $items {
    foreach box $item { lappend boxes [list {*}$box $i] }
    incr i
  }
  foreach layer [lsort -unique [lmap box $boxes { lindex $box 0 }]] {
    set sorted [lsort -integer -index 1 [lmap box $boxes { if {[lindex $box 0] ne $layer} continue; set box }]]
    set size [llength $sorted]
    for {set i 0} {$i < $size} {incr i} {
      lassign [lindex $sorted $i] - ax1 ay1 ax2 ay2 a
      for {set j [expr {$i + 1}]} {$j < $size} {incr j} {
        lassign [lindex $sorted $j] - bx1 by1 bx2 by2 b
        if {$bx1 > $ax2} break
        if {$ay1 > $by2 || $by1 > $ay2} continue
        set parent([group_root parent $b]) [group_root parent $a]
      }
    }
  }
  set groups {}
  for {set i 0} {$i < $count} {incr i} { lappend groups [group_root parent $i] }
  return $groups
}

# Whether a box reaches a bin that holds new shapes, and the new shapes
# of other nets that a set of boxes touches.
proc in_new_bins {new_bins bin x1 y1 x2 y2} {
  for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
    for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
      if {[dict exists $new_bins "$bx $by"]} { return 1 }
    }
  }
  return 0
}

proc new_contacts {new_boxes bin owner boxes} {
  set contacts {}
  foreach box $boxes {
    lassign $box layer x1 y1 x2 y2
    for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
      for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
        if {![dict exists $new_boxes "$layer $bx $by"]} continue
        foreach other [dict get $new_boxes "$layer $bx $by"] {
          lassign $other name - ox1 oy1 ox2 oy2
          if {$name eq $owner || $x1 > $ox2 || $ox1 > $x2 || $y1 > $oy2 || $oy1 > $y2} continue
          lappend contacts "$name $owner"
        }
      }
    }
  }
  return $contacts
}

# ============================================================================
# DEF wiring
# ============================================================================

# Entries of the named nets in the NETS section of a DEF, line by line.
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

# An entry split into its lines ahead of the wiring and its wiring
# statements, one per ROUTED or NEW.
proc entry_wiring {lines} {
  set header {}
  set text ""
  foreach line $lines {
    if {$text eq "" && ![regexp {^\s*\+ ROUTED } $line]} {
      lappend header $line
      continue
    }
    append text " $line"
  }
  if {$text eq ""} {
    set last [lindex $header end]
    regsub {\s*;\s*$} $last "" last
    return [list [lreplace $header end end $last] {}]
  }
  if {![regexp {^\s*\+ ROUTED (.*);\s*$} $text -> body] || [string first "+ " $body] >= 0} {
    error "eco_metal: cannot read the wiring [string range $text 0 200]"
  }
  regsub -all {\s+NEW\s+} $body "\n" body
  return [list $header [lmap statement [split $body \n] { string trim $statement }]]
}

# A wiring statement as a shape in the record's form, with the points at
# which it joins others, each as layer and place.
proc statement_shape {statement} {
  set rest $statement
  set rect {}
  if {[regexp {RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} $rest all dx1 dy1 dx2 dy2]} {
    set rect [list $dx1 $dy1 $dx2 $dy2]
    set rest [string map [list $all ""] $rest]
  }
  set points {}
  foreach {all x y extension} [regexp -all -inline {\( (\S+) (\S+)(?: (\S+))? \)} $rest] {
    if {$x eq "*"} { set x [lindex $points end 0] }
    if {$y eq "*"} { set y [lindex $points end 1] }
    lappend points [list $x $y $extension]
  }
  regsub -all {\( [^)]* \)} $rest "" rest
  set words [regexp -all -inline {\S+} $rest]
  set layer [lindex $words 0]
  set via   [lindex $words 1]
  if {[llength $words] > 2 || [llength $points] == 0 || [llength $points] > 2
      || ($via ne "" && ([llength $points] != 1 || $rect ne ""))} {
    error "eco_metal: cannot read the wiring statement $statement"
  }
  lassign [lindex $points 0] x y
  if {$via ne ""} {
    lassign [via_layers $via] bottom top
    return [list [list via $via $x $y] [list [list $bottom $x $y] [list $top $x $y]] via]
  }
  if {$rect ne ""} {
    lassign $rect dx1 dy1 dx2 dy2
    return [list [list $layer [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]] \
      [list [list $layer $x $y]] rect]
  }
  if {[llength $points] != 2} { error "eco_metal: cannot read the wiring statement $statement" }
  set half [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / 2}]
  set nodes [lmap point $points { list $layer {*}[lrange $point 0 1] }]
  lassign [lindex $points 1] x2 y2
  set first  [lindex $points 0 2]
  set second [lindex $points 1 2]
  if {$first eq ""}  { set first $half }
  if {$second eq ""} { set second $half }
  if {$x == $x2} {
    if {$y > $y2} { lassign [list $y2 $second $y $first] y first y2 second }
    set box [list [expr {$x - $half}] [expr {$y - $first}] [expr {$x + $half}] [expr {$y2 + $second}]]
  } elseif {$y == $y2} {
    if {$x > $x2} { lassign [list $x2 $second $x $first] x first x2 second }
    set box [list [expr {$x - $first}] [expr {$y - $half}] [expr {$x2 + $second}] [expr {$y + $half}]]
  } else {
    error "eco_metal: cannot read the wiring statement $statement"
  }
  return [list [list $layer {*}$box] $nodes segment]
}

# ============================================================================
# Kept wiring
# ============================================================================

# Nodes of each statement. A node that lies inside another segment's run,
# not at its end, joins that segment too.
proc statement_members {statements} {
  set count [llength $statements]
  set members {}
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $statements $i] shape nodes kind
    if {$kind eq "segment"} {
      lassign [lindex $nodes 0] layer x1 y1
      lassign [lindex $nodes 1] - x2 y2
      for {set j 0} {$j < $count} {incr j} {
        if {$j == $i || [lindex $statements $j 2] eq "rect"} continue
        foreach node [lindex $statements $j 1] {
          lassign $node other x y
          if {$other ne $layer || $node in $nodes} continue
          if {($x == $x1 && $x == $x2 && $y > min($y1, $y2) && $y < max($y1, $y2))
              || ($y == $y1 && $y == $y2 && $x > min($x1, $x2) && $x < max($x1, $x2))} {
            lappend nodes $node
          }
        }
      }
    }
    lappend members $nodes
  }
  return $members
}

# Statements that a changed net keeps of its base wire. Each statement is
# given as shape, nodes and kind, and ANCHORS is a dict of the nodes that
# must stay joined (those at kept pins and the targets of new connections).
# A statement goes while it leads to at most one node that an anchor or
# another statement still needs, so a branch that served a pin taken off
# the net goes back to the junction that serves the rest.
proc kept_statements {statements anchors} {
  set count [llength $statements]
  set i 0
  foreach nodes [statement_members $statements] {
    set members($i) $nodes
    incr i
  }

  set alive {}
  for {set i 0} {$i < $count} {incr i} {
    if {[lindex $statements $i 2] eq "rect"} continue
    dict set alive $i 1
    foreach node $members($i) { dict incr degree $node }
  }
  set pruned 1
  while {$pruned} {
    set pruned 0
    foreach i [dict keys $alive] {
      set needed 0
      foreach node $members($i) {
        if {[dict exists $anchors $node] || [dict get $degree $node] >= 2} { incr needed }
      }
      if {$needed > 1} continue
      dict unset alive $i
      foreach node $members($i) { dict incr degree $node -1 }
      set pruned 1
    }
  }

  # A patch stays with the kept shapes that it touches.
  set kept [lsort -integer [dict keys $alive]]
  set kept_boxes [lmap i $kept { lindex $statements $i 0 }]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $statements $i] shape nodes kind
    if {$kind eq "rect" && [boxes_touch [list $shape] [concat {*}[lmap box $kept_boxes { shape_boxes $box }]]]} {
      lappend kept $i
    }
  }
  return [lsort -integer $kept]
}

# Center of the bounding box of some boxes.
proc box_center {boxes} {
  set x1 [::tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]]
  set y1 [::tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 2 }]]
  set x2 [::tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]]
  set y2 [::tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 4 }]]
  return [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
}

# Node on met1 to met3 among NODES of the given statements nearest to a
# place, with its distance.
proc nearest_node {statements nodes x y bottom top} {
  set best {}
  foreach statement $statements {
    if {[lindex $statement 2] ne "segment"} continue
    foreach node [lindex $statement 1] {
      lassign $node layer nx ny
      set number [layer_number $layer]
      if {$number < $bottom || $number > $top || ![dict exists $nodes $node]} continue
      set distance [expr {abs($nx - $x) + abs($ny - $y)}]
      if {$best eq "" || $distance < [lindex $best 1]} { set best [list $node $distance] }
    }
  }
  return $best
}

# Nodes joined to NODE through the given statements.
proc joined_nodes {statements node} {
  set parent($node) $node
  foreach nodes [statement_members $statements] statement $statements {
    if {[lindex $statement 2] eq "rect"} continue
    foreach other $nodes {
      if {![info exists parent($other)]} { set parent($other) $other }
    }
    set root [group_root parent [lindex $nodes 0]]
    foreach other [lrange $nodes 1 end] { set parent([group_root parent $other]) $root }
  }
  set root [group_root parent $node]
  set joined {}
  foreach other [array names parent] {
    if {[group_root parent $other] eq $root} { lappend joined $other }
  }
  return $joined
}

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

# A DEF reader joins a wiring statement to the net only at its first
# point, where that point ends an earlier statement, and the extractor
# follows those joins alone. The new statements are therefore put in an
# order in which each starts where the wire already reaches, a segment
# turned round or a via entered from its top where needed.
proc ordered_statements {kept new} {
  set reached {}
  foreach text $kept {
    foreach node [lindex [statement_shape $text] 1] { dict set reached $node 1 }
  }
  set ordered {}
  set pending $new
  while {[llength $pending] > 0} {
    set left {}
    foreach text $pending {
      lassign [statement_shape $text] shape nodes kind
      lassign $nodes first last
      if {$kind eq "rect"} {
        # a patch of metal joins nothing
        lappend ordered $text
      } elseif {$kind eq "via" && [dict exists $reached $first]} {
        lassign $first layer x y
        lappend ordered "$layer ( $x $y ) [lindex $shape 1]"
      } elseif {[dict exists $reached $first]} {
        lappend ordered $text
      } elseif {$kind eq "segment" && [dict exists $reached $last]} {
        if {![regexp {^(\S+) \( (\S+) (\S+)((?: \S+)?) \) \( (\S+) (\S+)((?: \S+)?) \)$} $text \
              -> layer x1 y1 end1 x2 y2 end2]} {
          error "eco_metal: cannot turn the wiring statement $text round"
        }
        if {$x2 eq "*"} { set x2 $x1 }
        if {$y2 eq "*"} { set y2 $y1 }
        lappend ordered "$layer ( $x2 $y2$end2 ) ( $x1 $y1$end1 )"
      } elseif {$kind eq "via" && [dict exists $reached $last]} {
        lassign $last layer x y
        lappend ordered "$layer ( $x $y ) [lindex $shape 1]"
      } else {
        lappend left $text
        continue
      }
      foreach node $nodes { dict set reached $node 1 }
    }
    if {[llength $left] == [llength $pending]} {
      error "eco_metal: [llength $left] new wiring statements do not reach the kept wire, such as [lindex $left 0]"
    }
    set pending $left
  }
  return $ordered
}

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

# Every pin of a changed net must lie in one set of touching shapes, with
# no shape apart from it.
foreach name $changed {
  set ends   [dict get $patched ends $name]
  set shapes [dict get $patched shapes $name]
  set items [concat [lmap end $ends { end_boxes $block $end }] [lmap shape $shapes { shape_boxes $shape }]]
  set groups [touching_groups $items]
  set sets [llength [lsort -unique $groups]]
  if {[llength $ends] > 1 && $sets != 1} {
    set apart [lmap end $ends group [lrange $groups 0 [llength $ends]-1] { if {$group == [lindex $groups 0]} continue; set end }]
    error "eco_metal: patched DEF: net $name falls into $sets parts, pins apart such as [lrange $apart 0 2]"
  }
  puts "eco_metal: patched DEF: net $name joins its [llength $ends] pins in one set of [llength $shapes] shapes"
}

# New shapes may touch no shape or pin of another net. They are put in
# bins of 10 um, and every other shape or pin in those bins is tested.
set bin 10000
set new_boxes {}
set new_bins {}
foreach name $changed {
  foreach shape [dict get $plan $name new_shapes] {
    foreach box [shape_boxes $shape] {
      lassign $box layer x1 y1 x2 y2
      for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
        for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
          dict lappend new_boxes "$layer $bx $by" [list $name {*}$box]
          dict set new_bins "$bx $by" 1
        }
      }
    }
  }
}

set contacts {}
foreach key {shapes supplies} {
  dict for {owner shapes} [dict get $patched $key] {
    foreach shape $shapes {
      if {[lindex $shape 0] eq "via"} {
        lassign $shape - - x y
        if {![in_new_bins $new_bins $bin [expr {$x - 1000}] [expr {$y - 1000}] [expr {$x + 1000}] [expr {$y + 1000}]]} continue
      } elseif {![in_new_bins $new_bins $bin {*}[lrange $shape 1 4]]} continue
      lappend contacts {*}[new_contacts $new_boxes $bin $owner [shape_boxes $shape]]
    }
  }
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {![in_new_bins $new_bins $bin [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set owner [expr {$net eq "NULL" ? "[$inst getName]/[[$iterm getMTerm] getName]" : [$net getName]}]
    set boxes {}
    foreach pair [$iterm getGeometries] {
      lassign $pair layer rect
      lappend boxes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
    lappend contacts {*}[new_contacts $new_boxes $bin $owner $boxes]
  }
}
set contacts [lsort -unique $contacts]
if {[llength $contacts] > 0} {
  error "eco_metal: patched DEF: [llength $contacts] new wires touch another net, such as [lrange $contacts 0 2]"
}
puts "eco_metal: patched DEF: new wires touch no other net or pin"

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
