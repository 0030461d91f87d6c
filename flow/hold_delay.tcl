# Delay buffers in front of single hold-failing load pins
#
# The resizer's hold repair can leave a few endpoints in every round (RSZ-0064). In run
# ninth-route it stopped at -14.2 ps on the chain heads of scan_in[7] and scan_in[9], whose
# SI pins hang directly on the input ports. Here a buffer is put in front of each such
# pin alone (insert_buffer -load_pins), beside the pin, round by round, until the pin
# holds or the rounds run out. A pin is only buffered while its setup slack stays above
# setup_floor_ps, so that no buffer lands on a path that setup binds.

# Failing hold endpoints (pins) at any loaded corner, at most count of them
proc hold_delay_failing_pins {count} {
  set pins {}
  foreach path_end [find_timing_paths -path_delay min -slack_max 0 -group_path_count $count \
                      -endpoint_path_count 1] {
    lappend pins [get_property $path_end endpoint]
  }
  return $pins
}

# Buffers pins (a list of load pins) with cell until each pin's hold slack is positive.
# Returns the number of buffers put in.
proc hold_delay_loads {pins cell max_rounds {setup_floor_ps 100.0}} {
  set inserted 0
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  for {set round 0} {$round < $max_rounds && [llength $pins]} {incr round} {
    set next {}
    foreach pin $pins {
      set hold [get_property $pin slack_min]
      set setup [get_property $pin slack_max]
      if {$hold >= 0.0} continue
      if {$setup < $setup_floor_ps} {
        puts [format "hold_delay: %s left at %.1f ps, setup slack %.1f ps" \
          [get_full_name $pin] $hold $setup]
        continue
      }
      set inst [[sta::sta_to_db_pin $pin] getInst]
      lassign [$inst getLocation] x y
      set name [format "hold_delay_%d" [incr ::hold_delay_index]]
      insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name $name \
        -net_name ${name}_net -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      incr inserted
      lappend next $pin
    }
    estimate_parasitics -placement
    set pins $next
  }
  foreach pin $pins {
    puts [format "hold_delay: %s at %.1f ps after %d rounds" [get_full_name $pin] \
      [get_property $pin slack_min] $max_rounds]
  }
  return $inserted
}
set ::hold_delay_index 0
