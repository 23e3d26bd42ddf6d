# ============================================================================
# 6_stitch.tcl : scan chains stitched by location
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
load_stage 5_place

set block [ord::get_db_block]
set scan_masters [lmap {plain scan} $scan_map { set scan }]

# ============================================================================
# Flops by clock port
# ============================================================================

# Walks from a clock pin back through buffers, inverters and clock gates to
# the port that drives it.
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

set domains [dict create core_clk {} apb_pclk {}]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set scan 0
  foreach prefix $scan_masters {
    if {[string match ${prefix}_* $master]} { set scan 1 }
  }
  if {!$scan} continue
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $port]} {
    error "stitch: [$inst getName] is clocked from '$port'"
  }
  dict lappend domains $port $inst
}

# ============================================================================
# Chain order
# ============================================================================

# Orders flops in bands of chain_band from north to south, west to east and
# back in turn, so that each link is short.
proc serpentine {insts} {
  set keyed {}
  foreach inst $insts {
    set box [$inst getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set band [expr {int($y / ($::chain_band * [[ord::get_db_block] getDefUnits]))}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $key $inst]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -decreasing -index 0 $keyed]
  lmap item $keyed { lindex $item 2 }
}

# A chain must not end on a synchronizer's first stage, nor on a flop that
# already drives a port, so such a flop is moved back one place.
proc fit_end {chain} {
  set last [expr {[llength $chain] - 1}]
  for {set index $last} {$index > 0} {incr index -1} {
    set inst [lindex $chain $index]
    set net [[$inst findITerm Q] getNet]
    if {![string match *stage1* [$inst getName]] && ($net eq "NULL" || [llength [$net getBTerms]] == 0)} {
      return [concat [lreplace $chain $index $index] [list $inst]]
    }
  }
  error "stitch: no flop can end a chain"
}

# Core flops are cut into equal groups from west to east.
set core_flops [lsort -command {apply {{a b} {
  expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}
}}} [dict get $domains core_clk]]
set total [llength $core_flops]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $total / $core_chains}]
  set last  [expr {($chain + 1) * $total / $core_chains - 1}]
  lappend chains [fit_end [serpentine [lrange $core_flops $first $last]]]
}
lappend chains [fit_end [serpentine [dict get $domains apb_pclk]]]

# ============================================================================
# Stitching
# ============================================================================

proc output_net {inst name} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    odb::dbITerm_connect $iterm $net
  }
  return $net
}

set index 0
foreach chain $chains {
  set in_term  [$block findBTerm "scan_in\[$index\]"]
  set out_term [$block findBTerm "scan_out\[$index\]"]
  set net [$in_term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$index"]
    $in_term connect $net
  }

  set position 0
  foreach inst $chain {
    odb::dbITerm_connect [$inst findITerm SCD] $net
    set net [output_net $inst "scan_link_${index}_$position"]
    incr position
  }

  # The scan output was tied low in the netlist: the tie goes with it.
  set old [$out_term getNet]
  $out_term disconnect
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set loads 0
    set ties {}
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} { lappend ties [$iterm getInst] } else { incr loads }
    }
    if {$loads == 0} {
      foreach tie $ties {
        set others 0
        foreach iterm [$tie getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $old} { incr others }
        }
        if {!$others} { odb::dbInst_destroy $tie }
      }
      odb::dbNet_destroy $old
    }
  }
  $out_term connect $net

  puts "stitch: chain $index, [llength $chain] flops"
  incr index
}

write_db [file join $flow_dir 6_stitch.odb]
