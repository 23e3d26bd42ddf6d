# ============================================================================
# 4_scan.tcl : swap every flop for its scan twin
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
load_stage 3_grid

set db       [ord::get_db]
set block    [ord::get_db_block]
set scan_net [[$block findBTerm scan_en] getNet]

# Each scan twin has the flop's pins plus SCD and SCE, so it takes the
# flop's name and nets. SCE joins scan_en now, SCD is joined when the chains
# are stitched after placement.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  foreach {plain scan} $scan_map {
    if {![string match ${plain}_* $master]} continue
    set twin [$db findMaster [string map [list $plain $scan] $master]]
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets {
      odb::dbITerm_connect [$inst findITerm $pin] $net
    }
    odb::dbITerm_connect [$inst findITerm SCE] $scan_net
    incr swapped
  }
}

set plain 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  foreach {flop scan} $scan_map {
    if {[string match ${flop}_* $name]} { incr plain }
  }
}
puts "scan: $swapped flops swapped, $plain left"
if {$plain > 0} { error "scan: $plain flops have no scan twin" }

global_connect
write_db [file join $flow_dir 4_scan.odb]
