# ============================================================================
# checks.tcl : design checks that stop the flow
# ============================================================================

# ============================================================================
# Constraints that match nothing
# ============================================================================

# The SDC is read again with object queries that fail when they come back
# empty, so a name that no longer exists stops the flow instead of leaving
# a warning in the log.
proc strict_query {command arguments} {
  set result [uplevel 1 [list $command {*}$arguments]]
  if {[llength $result] == 0 && "-quiet" ni $arguments} {
    error "check: '[string range $command 7 end] $arguments' matches nothing"
  }
  return $result
}

proc check_constraints {sdc_file} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach command $queries {
    rename ::$command ::_loose_$command
    proc ::$command {args} "strict_query _loose_$command \$args"
  }
  set failed [catch {read_sdc $sdc_file} message]
  foreach command $queries {
    rename ::$command {}
    rename ::_loose_$command ::$command
  }
  if {$failed} { error $message }
  puts "check: every object in $sdc_file matches"
}

# ============================================================================
# Unconstrained endpoints
# ============================================================================

# The first stages of the reset synchronizers start only at the reset
# ports, which have a maximum delay and no clock, so they and the spare
# flops are the only endpoints allowed without a clocked check.
proc check_endpoints {} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints
  set report [sta::redirect_string_end]
  set open {}
  foreach line [split $report "\n"] {
    set pin_name [string trim $line]
    if {$pin_name eq "" || [string match "Warning:*" $pin_name]} continue

    # Spare flops have their clock tied low until an ECO uses them.
    if {[string match spare_c* $pin_name]} continue
    set starts [get_fanin -to [get_pins $pin_name] -startpoints_only]
    set reset_only [expr {[llength $starts] > 0}]
    foreach start $starts {
      if {[get_full_name $start] ni {core_rst_n apb_presetn}} {
        set reset_only 0
      }
    }
    if {!$reset_only} {
      lappend open $pin_name
    }
  }
  if {[llength $open] > 0} {
    error "check: [llength $open] unconstrained endpoints, first [lindex $open 0]"
  }
  puts "check: every endpoint is constrained"
}

# ============================================================================
# Supplies
# ============================================================================
proc check_supplies {nets} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
      }
    }
  }
  if {$open > 0} {
    error "check: $open supply pins are not connected"
  }
  foreach net $nets {
    if {![check_power_grid -net $net]} {
      error "check: supply net $net is not in one piece"
    }
  }
  puts "check: every supply pin is on a connected grid"
}
