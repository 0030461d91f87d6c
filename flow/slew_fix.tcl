# Buffers on the signal nets whose pins are over their slew limit on extracted parasitics
#
# On the ECO database of run ninth-route, sign-off found 17 pins over the 320 ps slew
# limit at SS, none at TT or FF. Each sat on a net of one to four loads whose pins lie
# 90 to 133 um apart (u_erasure/_2441_: an OA22x2 driving 34.2 fF of wire to one AND3
# input 132 um away, 368.5 ps at the load), driven by a small cell. The flow's design
# repair had judged these wires on placement estimates and left them. Here a buffer
# beside the driver takes every load of such a net, so that the long wire is driven by
# the buffer.

# Signal pins over their max slew limit at any loaded corner, as the timer reports them
proc slew_fix_violators {} {
  with_output_to_variable report {
    report_check_types -max_slew -violators -no_line_splits
  }
  set pins {}
  foreach line [split $report "\n"] {
    if {[regexp {^\s*(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    } elseif {[regexp {VIOLATED} $line]} {
      error "slew_fix: unread line in the slew report: $line"
    }
  }
  return [lsort -unique $pins]
}

# Puts a buffer of master cell beside the driver of each signal net that holds one of
# pins and drives every load of the net from it. Clock nets are left to the clock tree.
# Returns the number of buffers.
proc slew_fix_nets {pins cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set nets [dict create]
  foreach name $pins {
    set pin [get_pins $name]
    set net [get_nets -of_objects $pin]
    if {$net eq ""} {
      error "slew_fix: $name has no net"
    }
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] ne "SIGNAL"} {
      puts "slew_fix: [get_full_name $net] is a [$db_net getSigType] net, left alone"
      continue
    }
    dict set nets [get_full_name $net] $db_net
  }
  set count 0
  dict for {name db_net} $nets {
    set driver [$db_net getFirstOutput]
    if {$driver eq "NULL"} {
      puts "slew_fix: $name has no driving cell, left alone"
      continue
    }
    lassign [$driver getAvgXY] found x y
    set buffer [format "slew_fix_%d" [incr ::slew_fix_index]]
    insert_buffer -buffer_cell $cell -net $name -buffer_name $buffer -net_name ${buffer}_net \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    foreach changed [list $name ${buffer}_net] {
      est::estimate_parasitic_net [sta::find_net $changed]
    }
    puts "slew_fix: $buffer ($cell) drives the loads of $name"
    incr count
  }
  return $count
}
set ::slew_fix_index 0
