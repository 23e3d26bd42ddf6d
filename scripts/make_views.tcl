#!/usr/bin/env tclsh
# ============================================================================
# make_views.tcl : run-time SRAM view copies for the flow
# ============================================================================

set out_dir [lindex $argv 0]
set kit     [file join $env(PDK_ROOT) sky130A libs.ref sky130_sram_macros]
set macros  {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8}
set input_slew 0.4
file mkdir $out_dir

proc read_text {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {path text} {
  set channel [open $path.tmp w]
  puts -nonewline $channel $text
  close $channel
  file rename -force $path.tmp $path
}

foreach macro $macros {

  # Liberty with one input slew limit
  # The kit sets 0.04 ns on the address and mask pins, which no cell of the
  # library can drive, and leaves the other inputs to its 0.5 ns default,
  # which the timer does not apply to them. The specification allows 0.5 ns
  # at every SRAM input at the slow corner. The copy gives each input 0.4 ns,
  # since sign-off extracts up to a fifth more capacitance on these nets
  # than the flow does.
  set source [file join $kit lib ${macro}_TT_1p8V_25C.lib]
  set removed 0
  set limited 0
  set lines {}
  foreach line [split [read_text $source] "\n"] {
    if {[regexp {^\s*max_transition\s*:\s*0\.04\s*;\s*$} $line]} {
      incr removed
      continue
    }
    lappend lines $line
    if {[regexp {^\s*direction\s*:\s*input\s*;\s*$} $line]} {
      lappend lines "        max_transition : $input_slew ;"
      incr limited
    }
  }
  if {$removed == 0 || $limited == 0} {
    puts stderr "make_views: pin limits not found in $source"
    exit 1
  }
  write_text [file join $out_dir ${macro}_TT_1p8V_25C.lib] [join $lines "\n"]

  # LEF with gate areas on inputs
  # The kit LEF has no antenna figures, so the router would leave long nets
  # into the SRAM inputs unprotected. Each signal input gets a gate area.
  set source [file join $kit lef ${macro}.lef]
  set added 0
  set lines {}
  set pin ""
  foreach line [split [read_text $source] "\n"] {
    lappend lines $line
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
      set pin $name
    }
    if {$pin ne "" && [regexp {^\s*DIRECTION\s+INPUT\s*;} $line]} {
      lappend lines "      ANTENNAGATEAREA 0.06 ;"
      incr added
    }
  }
  if {$added == 0} {
    puts stderr "make_views: no input pin found in $source"
    exit 1
  }
  write_text [file join $out_dir ${macro}.lef] [join $lines "\n"]

  puts "make_views: $macro: $removed kit pin limits replaced, $limited inputs limited to $input_slew ns, $added gate areas added"
}
