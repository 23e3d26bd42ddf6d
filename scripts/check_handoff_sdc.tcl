# ============================================================================
# check_handoff_sdc.tcl : one mode's hand-off SDC read on its own
# ============================================================================

# The session reads only the hand-off folders and the installed kit, as a
# chip's timer would, and starts in an empty folder. A level that shares
# another's layout takes its DEF and SPEF from that level's folder.
set handoff_dir $::env(HANDOFF_DIR)
set layout_dir  $handoff_dir
if {[info exists ::env(HANDOFF_SHARED)] && $::env(HANDOFF_SHARED) ne ""} {
  set layout_dir $::env(HANDOFF_SHARED)
}
set mode        $::env(HANDOFF_MODE)
set design      [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "dfb"}]
set corner      ss_100C_1v60
set platform    [file join $::env(FLOW_HOME) platforms sky130hd]
set kit         [file join $::env(PDK_ROOT) sky130A libs.ref]
set macros      {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8}
set failures    {}

proc check {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass: $::mode: $message"
  } else {
    puts "FAIL: $::mode: $message"
    lappend ::failures $message
  }
}

# ============================================================================
# Block and kit
# ============================================================================
read_lef [file join $platform lef sky130_fd_sc_hd.tlef]
read_lef [file join $platform lef sky130_fd_sc_hd_merged.lef]
foreach macro $macros {
  read_lef [file join $kit sky130_sram_macros lef $macro.lef]
}
read_def [file join $layout_dir $design.def]

read_liberty [file join $kit sky130_fd_sc_hd lib sky130_fd_sc_hd__$corner.lib]
foreach macro $macros {
  read_liberty [file join $kit sky130_sram_macros lib ${macro}_TT_1p8V_25C.lib]
}
read_spef [file join $layout_dir ${design}_$corner.spef]

# ============================================================================
# Constraints
# ============================================================================
set sdc [file join $handoff_dir ${design}_$mode.sdc]
check {[file exists $sdc]} "[file tail $sdc] exists"
set status [catch {read_sdc $sdc} message]
check {$status == 0} "[file tail $sdc] reads without error"
if {$status} { puts $message }

# A load that the SDC sets after the wires are read is timed wrongly until
# the SPEF is read again, as it is in the writing session.
read_spef [file join $layout_dir ${design}_$corner.spef]
check {[pwd] ne [file dirname [file normalize $handoff_dir]]} "session runs in [pwd]"

set clocks [get_clocks *]
check {[llength $clocks] == 2} "[llength $clocks] clocks"
foreach clock $clocks {
  check {[$clock is_propagated]} "clock [get_name $clock] is propagated"
}

# The session that wrote the SDC logged its worst slacks and the ports and
# endpoints that its own constraints leave untimed. The read-back must
# find the same slacks and nothing untimed beyond that list. The list can
# be shorter, since an input that nothing reads (apb_penable) is an
# endpoint to the router's timer only.
set expected_setup ""
set expected_hold  ""
set expected_untimed {}
set log [file join $handoff_dir constraints_$mode.log]
if {[file exists $log]} {
  set channel [open $log r]
  while {[gets $channel line] >= 0} {
    if {[regexp "^constraints: $mode setup (\\S+) hold (\\S+)\$" $line -> expected_setup expected_hold]} continue
    if {[regexp "^constraints: $mode finding (\\S+)\$" $line -> name]} { lappend expected_untimed $name }
  }
  close $channel
}
check {[string is double -strict $expected_setup] && [string is double -strict $expected_hold]} \
  "[file tail $log] gives the writing session's worst slacks"

with_output_to_variable findings {
  check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints -no_clock
}
set extra {}
set untimed 0
foreach line [split $findings "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Warning:*" $name]} continue
  incr untimed
  if {$name ni $expected_untimed} { lappend extra $name }
}
check {[llength $extra] == 0} \
  "$untimed untimed ports and endpoints, none beyond the writing session's [llength [lsort -unique $expected_untimed]]"
if {[llength $extra]} { puts "untimed here only: $extra" }

set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold  [expr {[sta::worst_slack_cmd min] * 1e9}]
puts [format "sdc %s at %s: worst setup slack %.3f ns, worst hold slack %.3f ns (written with %s and %s), in %s" \
  $mode $corner $setup $hold $expected_setup $expected_hold [pwd]]
if {[string is double -strict $expected_setup] && [string is double -strict $expected_hold]} {
  check {abs($setup - $expected_setup) < 0.001 && abs($hold - $expected_hold) < 0.001} \
    "worst slacks equal the writing session's within 1 ps"
}

if {[llength $failures]} {
  error "check_handoff_sdc: [llength $failures] checks failed for mode $mode"
}
