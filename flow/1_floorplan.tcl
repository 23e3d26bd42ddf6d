# ============================================================================
# 1_floorplan.tcl : outline, macro rows, channels and pins
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef [file join $view_dir $master.lef]
}
read_verilog [file join $::env(SYNTH_DIR) $design.v]
link_design $design
read_sdc $flow_sdc
source [file join $platform_dir setRC.tcl]

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc um {value} { expr {$value / double($::dbu)} }
proc master_area {master} { expr {[um [$master getWidth]] * [um [$master getHeight]]} }

# ============================================================================
# Area from the netlist
# ============================================================================

# Each flop is counted at the size of its scan twin, which replaces it after
# the floorplan.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set name [$master getName]
  foreach {plain scan} $scan_map {
    if {[string match ${plain}_* $name]} {
      set master [$db findMaster [string map [list $plain $scan] $name]]
    }
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}

# Taps take about one site in every two tap distances of a row. Clock tree
# and repair add the growth share to the cells.
set tap_share  [expr {$site_width / (2.0 * $tap_distance)}]
set expected   [expr {($cell_area * (1.0 + $growth) + $macro_area * (1.0 - $tap_share)) / $core_area + $tap_share}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.0f um2, utilization %.1f%% expected" \
  $cell_area $macro_area $core_area [expr {100.0 * $expected}]]

# ============================================================================
# Outline
# ============================================================================

# The die, margins included, is aspect times as wide as it is high.
set offset      [expr {2.0 * $aspect * $margin_y - 2.0 * $margin_x}]
set core_height [expr {(-$offset + sqrt($offset * $offset + 4.0 * $aspect * $core_area)) / (2.0 * $aspect)}]

# Rows lie on a global grid, and the margins north and south are equal.
# The west and east margins take what the aspect leaves.
set first_row   [expr {int(round($margin_y / $row_height))}]
set rows        [expr {int(round($core_height / $row_height))}]
set core_y0     [expr {$first_row * $row_height}]
set core_y1     [expr {($first_row + $rows) * $row_height}]
set core_height [expr {$core_y1 - $core_y0}]
set sites       [expr {int(round($core_area / $core_height / $site_width))}]
set die_height  [expr {$core_y1 + $core_y0}]
set die_width   [expr {round($die_height * $aspect * 100.0) / 100.0}]
set core_x0     [expr {round(($die_width - $sites * $site_width) / 2.0 / $site_width) * $site_width}]
set core_x1     [expr {$core_x0 + $sites * $site_width}]
if {$core_x0 < $margin_x - $site_width} { error "floorplan: west margin $core_x0 um is below $margin_x um" }

initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source [file join $platform_dir make_tracks.tcl]

puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um, %d rows" \
  $die_width $die_height [expr {$core_x1 - $core_x0}] $core_height $rows]

# ============================================================================
# Macros
# ============================================================================
# Top edges go on the macro grid, the highest line at or below a bound or
# the lowest at or above it.
proc grid_below {top} {
  set lines [expr {floor(($top - $::macro_top_off) / $::macro_pitch_y)}]
  expr {$lines * $::macro_pitch_y + $::macro_top_off}
}
proc grid_above {top} {
  set lines [expr {ceil(($top - $::macro_top_off) / $::macro_pitch_y)}]
  expr {$lines * $::macro_pitch_y + $::macro_top_off}
}

# Finds the one SRAM of a wrapper instance, such as u_hist0.
proc sram_of {wrapper} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "${::instance_prefix}${wrapper}\[./\]*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} { error "floorplan: [llength $found] SRAMs match $wrapper" }
  return [lindex $found 0]
}

# The filter macros and the accumulator banks take the size of the parts
# that the level's netlist holds.
set filter_master [[sram_of u_hist0] getMaster]
set bank_master   [[sram_of u_sig0] getMaster]
set filter_height [um [$filter_master getHeight]]
set filter_width  [um [$filter_master getWidth]]
set bank_height   [um [$bank_master getHeight]]
set bank_width    [um [$bank_master getWidth]]
puts [format "floorplan: filter macros %s, banks %s" [$filter_master getName] [$bank_master getName]]

proc place_sram {wrapper x y orientation} {
  place_macro -macro_name [[sram_of $wrapper] getName] -location [list $x $y] -orientation $orientation -exact
  [sram_of $wrapper] setPlacementStatus FIRM
}

# West and east, the rows stand flush with the core edge, which only a
# select pin faces. North and south, the port 1 pins face a channel of rows
# along the core edge, where their read capture flops stand.
set west_inner [expr {$core_x0 + ceil(($filter_width + $channel) / $site_width) * $site_width}]
set east_outer [expr {$core_x1 - $bank_width}]
set east_inner [expr {$core_x0 + floor(($east_outer - $channel - $bank_width - $core_x0) / $site_width) * $site_width}]

# North row: port 0 faces the spine. The tracking table stands in the
# north-west corner, above the first filter macro, with a channel between.
set north_top   [grid_below [expr {$core_y1 - $channel}]]
set table_y     [expr {$north_top - $filter_height}]
set hist0_y     [expr {[grid_below [expr {$table_y - $channel}]] - $filter_height}]
place_sram u_table  $core_x0    $table_y                            R0
place_sram u_hist0  $core_x0    $hist0_y                            R0
place_sram u_coef   $west_inner [expr {$north_top - $filter_height}] R0
place_sram u_sig0   $east_inner [expr {$north_top - $bank_height}]   R0
place_sram u_noise0 $east_outer [expr {$north_top - $bank_height}]   R0

# South row, mirrored so that port 0 faces the spine here too.
set south_filter_y [expr {[grid_above [expr {$core_y0 + $channel + $filter_height}]] - $filter_height}]
set south_bank_y   [expr {[grid_above [expr {$core_y0 + $channel + $bank_height}]] - $bank_height}]
place_sram u_hist1  $core_x0    $south_filter_y MX
place_sram u_hist2  $west_inner $south_filter_y MX
place_sram u_sig1   $east_inner $south_bank_y MX
place_sram u_noise1 $east_outer $south_bank_y MX

# ============================================================================
# Channel blockages
# ============================================================================

# Soft blockages keep the placer from filling the channels between macros,
# which leaves their mouths free for routes. Buffers may still go there.
proc soft_blockage {x0 y0 x1 y1} {
  set blockage [odb::dbBlockage_create $::block \
    [expr {round($x0 * $::dbu)}] [expr {round($y0 * $::dbu)}] \
    [expr {round($x1 * $::dbu)}] [expr {round($y1 * $::dbu)}]]
  $blockage setSoft
}

set macros [lmap wrapper {u_table u_hist0 u_coef u_sig0 u_noise0 u_hist1 u_hist2 u_sig1 u_noise1} { [sram_of $wrapper] getBBox }]
foreach first $macros {
  foreach second $macros {
    set gap_x [expr {[$second xMin] - [$first xMax]}]
    set gap_y [expr {[$second yMin] - [$first yMax]}]
    set low   [expr {max([$first yMin], [$second yMin])}]
    set high  [expr {min([$first yMax], [$second yMax])}]
    set left  [expr {max([$first xMin], [$second xMin])}]
    set right [expr {min([$first xMax], [$second xMax])}]
    if {$gap_x > 0 && $gap_x <= 2 * $channel * $dbu && $high > $low} {
      soft_blockage [um [$first xMax]] [um $low] [um [$second xMin]] [um $high]
    }
    if {$gap_y > 0 && $gap_y <= 2 * $channel * $dbu && $right > $left} {
      soft_blockage [um $left] [um [$first yMax]] [um $right] [um [$second yMin]]
    }
  }
}

# ============================================================================
# Pins
# ============================================================================

# West samples and east cells enter at the spine, between the macro rows.
set spine_west_low  [expr {$south_filter_y + $filter_height + 10.0}]
set spine_west_high [expr {$hist0_y - 10.0}]
set spine_east_low  [expr {$south_bank_y + $bank_height + 10.0}]
set spine_east_high [expr {$north_top - $bank_height - 10.0}]
set north_low       [expr {$west_inner + $filter_width + 20.0}]
set north_high      [expr {$east_inner - 20.0}]

set_io_pin_constraint -pin_names [get_ports smp_*] -region left:$spine_west_low-$spine_west_high
set_io_pin_constraint -pin_names [get_ports cel_*] -region right:$spine_east_low-$spine_east_high
set_io_pin_constraint -pin_names [get_ports {apb_* core_clk core_rst_n scan_* test_mode}] -region top:$north_low-$north_high

place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer

write_db [file join $flow_dir 1_floorplan.odb]
