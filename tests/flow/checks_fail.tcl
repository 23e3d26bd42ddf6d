# ============================================================================
# checks_fail.tcl : flow checks against deliberately bad inputs
# ============================================================================

source [file join [file dirname [info script]] .. .. flow setup.tcl]
source [file join [file dirname [info script]] .. .. flow checks.tcl]
read_db [file join $flow_dir 7_detail.odb]

set caught 0

# core clock missing
create_clock -name apb_pclk -period 40.0 [get_ports apb_pclk]
if {[catch {check_endpoints} message]} {
  puts "caught: $message"
  incr caught
}

# constraint naming a port that does not exist
set bad_sdc [file join $flow_dir bad_constraints.sdc]
set channel [open $bad_sdc w]
puts $channel "source $flow_sdc"
puts $channel "set_false_path -from \[get_ports no_such_port\]"
close $channel
if {[catch {check_constraints $bad_sdc} message]} {
  puts "caught: $message"
  incr caught
}

# a cell cut off its supply
set inst [lindex [[ord::get_db_block] getInsts] 0]
foreach iterm [$inst getITerms] {
  if {[[$iterm getMTerm] getSigType] eq "POWER"} {
    $iterm disconnect
  }
}
if {[catch {check_supplies [list $power_net $ground_net]} message]} {
  puts "caught: $message"
  incr caught
}

if {$caught != 3} {
  error "flow checks caught $caught of 3 bad inputs"
}
puts "flow checks caught 3 of 3 bad inputs"
