# ============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ============================================================================

if {![info exists ::env(FLOW_HOME)]} { set ::env(FLOW_HOME) /opt/orfs/flow }
if {![info exists ::env(VIEW_DIR)]}  { set ::env(VIEW_DIR) build/flow/views }
if {![info exists ::env(FLOW_DIR)]}  { set ::env(FLOW_DIR) build/flow }
set def_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : [file join $::env(FLOW_DIR) 7_detail.def]}]
source flow/config.tcl
puts "check_floorplan: level $design, $def_file"

set failures 0
proc fail {text} {
  puts "FAIL $text"
  incr ::failures
}
proc pass {text} {
  puts "pass $text"
}

foreach file [list $tech_lef $cell_lef $def_file] {
  if {![file exists $file]} {
    puts "FAIL missing $file"
    exit 1
  }
}
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef [file join $view_dir $master.lef]
}
read_def $def_file

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
proc um {value} { expr {$value / double($::dbu)} }

# ============================================================================
# Used spares
# ============================================================================

# Spares named in the list are design cells after a metal-only change.
# Without a list every spare must still be tied.
set used_spares [dict create]
if {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne ""} {
  set used_file $::env(SPARES_USED)
  if {[catch {open $used_file} listing]} {
    puts "FAIL cannot read the used spares list $used_file"
    exit 1
  }
  set number 0
  foreach line [split [read $listing] \n] {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    regexp {^(\S+)\s*(.*)$} $line -> name reason
    if {![regexp {^spare_c\d\d_(dff|nand2|nor2|inv|aoi21|oai21|mux2|buf)_\d+$} $name]} {
      fail "$used_file:$number: $name names no spare that a change can use"
    } elseif {$reason eq ""} {
      fail "$used_file:$number: $name has no reason"
    } elseif {[dict exists $used_spares $name]} {
      fail "$used_file:$number: $name is listed twice"
    } elseif {[$block findInst $name] eq "NULL"} {
      fail "used spare $name is not in $def_file"
    } else {
      dict set used_spares $name $reason
    }
  }
  close $listing
}

# A free spare keeps every output open and every input on a tie net. A
# used one drives a load and has at least one input off the tie nets.
set free_spares 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^spare_c\d\d_[a-z0-9]+_\d+$} $name] || [string match spare_c*_tie_* $name]} continue
  set inputs 0
  set tied 0
  set loads 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} { incr loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}] }
      continue
    }
    incr inputs
    if {$net ne "NULL" && [string match spare_c*_lo_* [$net getName]]} { incr tied }
  }
  if {[dict exists $used_spares $name]} {
    if {$tied == $inputs} { fail "used spare $name is still tied, every input on a tie net" }
    if {$loads == 0} { fail "used spare $name drives no load" }
  } else {
    if {$tied != $inputs} { fail "spare $name has [expr {$inputs - $tied}] of $inputs inputs off the tie nets" }
    if {$loads != 0} { fail "spare $name drives $loads pins, its outputs must be open" }
    incr free_spares
  }
}
puts "spares: [dict size $used_spares] used, $free_spares free"

# ============================================================================
# Outline and utilization
# ============================================================================
set die  [$block getDieArea]
set core [$block getCoreArea]
set die_aspect [expr {double([$die dx]) / [$die dy]}]
if {abs($die_aspect - $aspect) > 0.01 * $aspect} {
  fail [format "aspect %.3f, target %.2f" $die_aspect $aspect]
} else {
  pass [format "aspect %.3f, die %.1f x %.1f um" $die_aspect [um [$die dx]] [um [$die dy]]]
}

set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master isFiller] || [string match *decap* [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used [expr {100.0 * $cell_area / $core_area}]
if {abs($used - 100.0 * $utilization) > 2.0} {
  fail [format "utilization %.1f%%, target %.0f%% within 2 points" $used [expr {100.0 * $utilization}]]
} else {
  pass [format "utilization %.1f%%" $used]
}

# ============================================================================
# Macros
# ============================================================================
if {[llength $macros] != 9} { fail "[llength $macros] macros, 9 expected" }

foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {$orient ni {R0 MX}} { fail "$name is turned ($orient)" }
  if {![string match FIRM [$inst getPlacementStatus]] && ![string match LOCKED [$inst getPlacementStatus]]} {
    fail "$name is not fixed"
  }

  # top edge on the macro grid
  set top [um [$box yMax]]
  set error [expr {fmod($top - $macro_top_off, $macro_pitch_y)}]
  if {$error < 0} { set error [expr {$error + $macro_pitch_y}] }
  set error [expr {min($error, $macro_pitch_y - $error)}]
  if {$error > $macro_top_tol} { fail [format "%s top edge %.2f um is off the macro grid" $name $top] }

  # flush with the core, or a full channel from it
  foreach {gap side} [list \
      [expr {[um [$box xMin]] - [um [$core xMin]]}] west \
      [expr {[um [$core xMax]] - [um [$box xMax]]}] east \
      [expr {[um [$box yMin]] - [um [$core yMin]]}] south \
      [expr {[um [$core yMax]] - [um [$box yMax]]}] north] {
    if {$gap < 0} { fail "$name lies outside the core on the $side" }
    if {$gap >= $row_height && $gap < $channel} {
      fail [format "%s leaves %.2f um of rows on the %s" $name $gap $side]
    }
  }
}

# channels between facing macros, each under a soft blockage
set channels 0
foreach first $macros {
  foreach second $macros {
    if {$first eq $second} continue
    set a [$first getBBox]
    set b [$second getBBox]
    set overlap_y [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
    set overlap_x [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
    set gap_x [um [expr {[$b xMin] - [$a xMax]}]]
    set gap_y [um [expr {[$b yMin] - [$a yMax]}]]
    set region {}
    if {$overlap_y > 0 && $gap_x >= 0 && $gap_x < 4 * $channel} {
      set gap $gap_x
      set region [list [$a xMax] [expr {max([$a yMin], [$b yMin])}] [$b xMin] [expr {min([$a yMax], [$b yMax])}]]
    } elseif {$overlap_x > 0 && $gap_y >= 0 && $gap_y < 4 * $channel} {
      set gap $gap_y
      set region [list [expr {max([$a xMin], [$b xMin])}] [$a yMax] [expr {min([$a xMax], [$b xMax])}] [$b yMin]]
    } else {
      continue
    }
    incr channels
    set pair "[$first getName] and [$second getName]"
    if {$gap < $channel} { fail [format "channel of %.2f um between %s" $gap $pair] }
    puts [format "channel %.2f um between %s" $gap $pair]
    set covered 0
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {[$blockage isSoft] && [$box xMin] <= [lindex $region 0] + 1 && [$box yMin] <= [lindex $region 1] + 1 \
          && [$box xMax] >= [lindex $region 2] - 1 && [$box yMax] >= [lindex $region 3] - 1} {
        set covered 1
      }
    }
    if {!$covered} { fail "no soft blockage over the channel between $pair" }
  }
}
pass "$channels macro channels checked"

# West column: the rows beside the macros that stand flush with the west
# core edge, where the input strip and the sample registers are placed.
set column_x1 [$core xMin]
foreach macro $macros {
  if {[[$macro getBBox] xMin] == [$core xMin]} { set column_x1 [expr {max($column_x1, [[$macro getBBox] xMax])}] }
}
set column_free [expr {[um [expr {$column_x1 - [$core xMin]}]] * [um [$core dy]]}]
foreach macro $macros {
  set box [$macro getBBox]
  if {[$box xMin] == [$core xMin]} { set column_free [expr {$column_free - [um [$box getDX]] * [um [$box getDY]]}] }
}
set column_cells 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [string match *decap* [$master getName]]} continue
  set box [$inst getBBox]
  if {([$box xMin] + [$box xMax]) / 2 < $column_x1} {
    set column_cells [expr {$column_cells + [um [$box getDX]] * [um [$box getDY]]}]
  }
}
puts [format "west column: %.1f um wide, %.0f um2 of rows beside the macros, %.0f um2 of cells, utilization %.1f%%" \
  [um [expr {$column_x1 - [$core xMin]}]] $column_free $column_cells [expr {100.0 * $column_cells / $column_free}]]

# keep-outs: no cell within the halo of a macro
set intruders 0
set halo [expr {round($macro_halo * $dbu) - 1}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo \
        && [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      incr intruders
      if {$intruders <= 5} { fail "[$inst getName] lies within the keep-out of [$macro getName]" }
    }
  }
}
if {$intruders == 0} { pass "macro keep-outs clear" } elseif {$intruders > 5} { fail "$intruders cells in keep-outs" }

# ============================================================================
# Pin sides
# ============================================================================
proc side_of {term} {
  set die [[ord::get_db_block] getDieArea]
  set sides {}
  foreach pin [$term getBPins] {
    set box [$pin getBBox]
    if {[$box xMin] <= [$die xMin]} { lappend sides west }
    if {[$box xMax] >= [$die xMax]} { lappend sides east }
    if {[$box yMin] <= [$die yMin]} { lappend sides south }
    if {[$box yMax] >= [$die yMax]} { lappend sides north }
  }
  lsort -unique $sides
}

set pins 0
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[[$term getNet] getSigType] in {POWER GROUND}} continue
  switch -glob -- $name {
    smp_*   { set want west }
    cel_*   { set want east }
    default { set want north }
  }
  set sides [side_of $term]
  if {$sides ne $want} { fail "$name on '$sides', $want expected" }
  incr pins
}
pass "$pins signal pins checked"

# ============================================================================
# Scan chains
# ============================================================================
set scan_masters [lmap {plain scan} $scan_map { set scan }]
proc is_scan {inst} {
  foreach prefix $::scan_masters {
    if {[string match ${prefix}_* [[$inst getMaster] getName]]} { return 1 }
  }
  return 0
}

# clock port of a flop, through buffers, inverters and clock gates
proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach term [$net getBTerms] { return [$term getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} { set input [$inst findITerm A] }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

# next scan input or scan port from a net, through buffers, inverters and
# the hold repair's delay cells, which the routed layout has in the chains.
# A flop in mid-chain can also drive an output port (cel_*) through its
# output buffer, so a port counts only where no scan input is reached.
proc next_link {net} {
  set queue [list $net]
  set port {}
  for {set step 0} {$step < 64 && [llength $queue]} {incr step} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "OUTPUT" && $port eq {}} { set port [list port [$term getName]] }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[is_scan $inst]} {
        if {[[$iterm getMTerm] getName] eq "SCD"} { return [list flop $inst] }
        continue
      }
      set master [[$inst getMaster] getName]
      if {[regexp {buf|inv|dlygate|dlymetal} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
        }
      }
    }
  }
  return $port
}

set seen [dict create]
set lengths {}
for {set chain 0} {$chain < $core_chains + 1} {incr chain} {
  set in_term [$block findBTerm "scan_in\[$chain\]"]
  if {$in_term eq "NULL" || [$in_term getNet] eq "NULL"} {
    fail "scan_in\[$chain\] is not connected"
    lappend lengths 0
    continue
  }
  set want [expr {$chain < $core_chains ? "core_clk" : "apb_pclk"}]
  set length 0
  set last ""
  set link [next_link [$in_term getNet]]
  while {[lindex $link 0] eq "flop"} {
    set inst [lindex $link 1]
    if {[dict exists $seen $inst]} { fail "chain $chain loops at [$inst getName]"; break }
    dict set seen $inst $chain
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {$port ne $want} { fail "chain $chain holds [$inst getName] of '$port'" }
    incr length
    set last $inst
    set link [next_link [[$inst findITerm Q] getNet]]
  }
  if {$link ne [list port "scan_out\[$chain\]"]} {
    fail "chain $chain ends at '$link', not at scan_out\[$chain\]"
  }
  if {$last ne "" && [string match *stage1* [$last getName]]} {
    fail "chain $chain ends on synchronizer stage [$last getName]"
  }
  lappend lengths $length
  puts "chain $chain: $length flops of $want"
}

# Free spare flops stay off the chains and the clock trees, so each must be
# on no chain, with its clock on a spare tie net. A used spare flop is a
# scan flop like any other, on a chain and clocked from a tree.
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {![is_scan $inst]} continue
  set name [$inst getName]
  if {[string match spare_c* $name] && ![dict exists $used_spares $name]} {
    incr spare_flops
    set clock [[$inst findITerm CLK] getNet]
    if {[dict exists $seen $inst]} { fail "spare flop $name is on chain [dict get $seen $inst]" }
    if {$clock eq "NULL" || ![string match spare_c*_lo_* [$clock getName]]} {
      fail "spare flop $name is clocked from '[expr {$clock eq "NULL" ? "" : [$clock getName]}]'"
    }
    continue
  }
  if {[string match spare_c* $name]} {
    set clock [[$inst findITerm CLK] getNet]
    set port [expr {$clock eq "NULL" ? "" : [clock_port $clock]}]
    if {![dict exists $seen $inst]} { fail "used spare flop $name is on no chain" }
    if {$port eq ""} {
      fail "used spare flop $name is clocked from '[expr {$clock eq "NULL" ? "" : [$clock getName]}]', no tree"
    }
  }
  incr scan_flops
}
set unchained [expr {$scan_flops - [dict size $seen]}]
if {$unchained > 0} { fail "$unchained of $scan_flops scan flops are on no chain" }
puts "scan: $spare_flops free spare flops off the chains"

set core_lengths [lrange $lengths 0 [expr {$core_chains - 1}]]
set longest  [tcl::mathfunc::max {*}$core_lengths]
set shortest [tcl::mathfunc::min {*}$core_lengths]
if {$shortest == 0 || $longest > 1.10 * $shortest} {
  fail "core chains from $shortest to $longest flops, not within 10%"
} else {
  pass "core chains from $shortest to $longest flops"
}

# plain flops left behind
foreach inst [$block getInsts] {
  foreach {plain scan} $scan_map {
    if {[string match ${plain}_* [[$inst getMaster] getName]]} { fail "[$inst getName] is no scan flop" }
  }
}

# ============================================================================
# Routing layers
# ============================================================================
if {$signal_layers ne "met1-met5"} { fail "signal layers $signal_layers, met1-met5 expected" }
foreach net_name [list $power_net $ground_net] {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} { fail "no $net_name net"; continue }
  set layers {}
  # via landing pads on met2 and met3 are no straps
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || max([$box getDX], [$box getDY]) < 10 * $dbu} continue
      lappend layers [[$box getTechLayer] getName]
    }
  }
  set layers [lsort -unique $layers]
  if {$layers ne {met1 met4 met5}} { fail "$net_name drawn on $layers, met1 met4 met5 expected" }
}
pass "signal layers $signal_layers, grid on met1, met4 and met5"

# ============================================================================
# Verdict
# ============================================================================
if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: all passed"
exit 0
