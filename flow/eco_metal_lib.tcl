# ============================================================================
# eco_metal_lib.tcl : procedures of the metal-only stage
# ============================================================================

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

# ============================================================================
# Patched layout
# ============================================================================

# The patched layout in BLOCK, its record and the new shapes of each
# changed net. New wires are tested for contact first, then each changed
# net for one connected set, then the whole layout for antennas.
proc check_patched {block record new_shapes} {
  # New shapes may touch no shape or pin of another net. They are put in
  # bins of 10 um, and every other shape or pin in those bins is tested.
  set bin 10000
  set new_boxes {}
  set new_bins {}
  dict for {name shapes} $new_shapes {
    foreach shape $shapes {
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
    dict for {owner shapes} [dict get $record $key] {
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

  # Every pin of a changed net must lie in one set of touching shapes, with
  # no shape apart from it.
  foreach name [dict keys $new_shapes] {
    set ends   [dict get $record ends $name]
    set shapes [dict get $record shapes $name]
    set items [concat [lmap end $ends { end_boxes $block $end }] [lmap shape $shapes { shape_boxes $shape }]]
    set groups [touching_groups $items]
    set sets [llength [lsort -unique $groups]]
    if {[llength $ends] > 1 && $sets != 1} {
      set apart [lmap end $ends group [lrange $groups 0 [llength $ends]-1] { if {$group == [lindex $groups 0]} continue; set end }]
      error "eco_metal: patched DEF: net $name falls into $sets parts, pins apart such as [lrange $apart 0 2]"
    }
    puts "eco_metal: patched DEF: net $name joins its [llength $ends] pins in one set of [llength $shapes] shapes"
  }

  set antennas [check_antennas]
  if {$antennas > 0} {
    error "eco_metal: $antennas antenna violations on the patched layout"
  }
}
