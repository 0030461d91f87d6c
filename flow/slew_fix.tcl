# Repair of the signal nets whose pins are over their slew limit on extracted parasitics
#
# On the ECO database of run ninth-route, sign-off found 17 pins over the 320 ps slew
# limit at SS, each on a net of one to four loads whose pins lie 90 to 133 um apart,
# driven by a small cell (u_erasure/_2441_: an OA22x2 driving 34.2 fF of wire to one
# AND3 input 132 um away, 368.5 ps at the load). A buffer beside the driver served there.
#
# Most pins over the limit since then sit on nets that the design repair has buffered
# already: a wire buffer (BUFx6f to BUFx16f) driving 20 to 70 loads spread over 40 to
# 85 um, such as 70 NAND2 inputs of the prefetch's fetch logic or a link of the
# scan-enable chains with 40 SE pins (global routes of thirteenth-route's first
# placement, 122 pins over at SS). Their slew comes from the wire and the loads, so a
# buffer at the driver, weaker than the driver, leaves it as it is.
#
# Each such net is repaired again on its own by the resizer's net repair. The repair sees
# the violation on the parasitics that the net carries, but places its buffers on
# placement estimates, which read these nets under the limit. The maximum wire length of
# a stage, far below the 151 um that the design repair derives for this kit, is what
# splits them.

# Pins whose slew is over their max slew limit less margin percent at any loaded corner,
# as the timer reports them. The report lists the count pins of least slack.
proc slew_fix_violators {{margin 0} {count 20000}} {
  with_output_to_variable report [list report_check_types -max_slew -max_count $count -no_line_splits]
  set pins {}
  set listed 0
  set last_over 0
  foreach line [split $report "\n"] {
    if {[regexp {^\s*(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((VIOLATED|MET)\)} $line -> pin limit slew]} {
      incr listed
      set last_over [expr {$slew > $limit * (1.0 - $margin / 100.0)}]
      if {$last_over} {
        lappend pins $pin
      }
    } elseif {[regexp {VIOLATED|MET} $line]} {
      error "slew_fix: unread line in the slew report: $line"
    }
  }
  if {$listed == $count && $last_over} {
    error "slew_fix: more than $count pins within $margin% of their slew limit"
  }
  return [lsort -unique $pins]
}

# Repairs the net of each of pins with the resizer's net repair (buffering, driver sizing)
# at most max_length_um of wire a stage and the flow's slew and capacitance margins in
# percent. Clock nets, nets that a port drives and dont_touch nets are left alone. Returns
# the number of cells that the repair added.
proc slew_fix_nets {pins max_length_um slew_margin cap_margin} {
  set block [ord::get_db_block]
  set nets [dict create]
  set skipped [dict create]
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      puts "slew_fix: port $name left alone"
      continue
    }
    set net [get_nets -of_objects $pin]
    if {$net eq ""} {
      error "slew_fix: $name has no net"
    }
    set net_name [get_full_name $net]
    if {[dict exists $nets $net_name] || [dict exists $skipped $net_name]} {
      continue
    }
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] ne "SIGNAL"} {
      set reason "a [$db_net getSigType] net"
    } elseif {[sta::is_clock $pin]} {
      set reason "on the clock network"
    } elseif {[$db_net getFirstOutput] eq "NULL"} {
      set reason "driven by a port"
    } elseif {[$db_net isDoNotTouch]} {
      set reason "dont_touch"
    } else {
      dict set nets $net_name $net
      continue
    }
    dict set skipped $net_name 1
    puts "slew_fix: $net_name is $reason, left alone"
  }

  set before [llength [$block getInsts]]
  set max_length [sta::distance_ui_sta $max_length_um]
  dict for {net_name net} $nets {
    rsz::repair_net_cmd $net $max_length $slew_margin $cap_margin
  }
  set added [expr {[llength [$block getInsts]] - $before}]
  puts "slew_fix: [dict size $nets] nets repaired, $added cells added"
  return $added
}
