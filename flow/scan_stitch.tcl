# Scan chains stitched by location on the detail-placed database

if {[ord::get_db_block] eq "NULL"} {
  read_db $::env(ODB)
}
set started [clock milliseconds]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Scan flops by center, and plain flops left off the chains
set flops {}
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
    lappend plain [$inst getName]
  }
}

set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
if {$chain_count == 0 || [llength $flops] < $chain_count} {
  error "Scan stitch: [llength $flops] scan flops for $chain_count scan_in ports"
}

# Bands of rows alternate direction. A band about sqrt(2) times the pitch of the flops
# keeps the steps along and across the band alike.
proc serpentine {flops upward} {
  set xs [lmap flop $flops {lindex $flop 1}]
  set ys [lmap flop $flops {lindex $flop 2}]
  set area [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) *
                  ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set band [expr {max(1, round(sqrt(2.0 * $area / [llength $flops]) / $::row_height)) * $::row_height}]
  set rows [dict create]
  foreach flop $flops {
    dict lappend rows [expr {[lindex $flop 2] / $band}] $flop
  }
  set keys [lsort -integer [dict keys $rows]]
  if {!$upward} {
    set keys [lreverse $keys]
  }
  set order {}
  set eastward 1
  foreach key $keys {
    set row [lsort -integer -index 1 [dict get $rows $key]]
    if {!$eastward} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set eastward [expr {!$eastward}]
  }
  return $order
}

proc center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The chain's last flop drives scan_out, so it must not be a synchronizer stage.
set synchronizer {^(u_lock_sync|u_reset_sync)[./]}

# One vertical strip a chain, west to east like the port pairs on the north edge. The chain
# runs down the west half of its strip from scan_in and back up the east half to scan_out,
# which sits just east of scan_in.
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]
set base [expr {$total / $chain_count}]
set extra [expr {$total % $chain_count}]
set first_index 0
set report {}
set sinks {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$base + ($chain < $extra)}]
  set strip [lrange $flops $first_index [expr {$first_index + $length - 1}]]
  incr first_index $length
  set half [expr {($length + 1) / 2}]
  set order [concat [serpentine [lrange $strip 0 [expr {$half - 1}]] 0] [serpentine [lrange $strip $half end] 1]]
  if {$length > 1 && [regexp $synchronizer [[lindex $order end 0] getName]]} {
    set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
  }

  # scan_in to the first SI, each QN to the next SI
  set in_term [$block findBTerm "scan_in\[$chain\]"]
  set net [$in_term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_term connect $net
  }
  lassign [center [$in_term getBBox]] x y
  set wire 0
  foreach flop $order {
    lassign $flop inst flop_x flop_y
    set wire [expr {$wire + abs($flop_x - $x) + abs($flop_y - $y)}]
    lassign [list $flop_x $flop_y] x y
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_qn"]
      [$inst findITerm QN] connect $net
    }
  }

  # The RTL ties scan_out low. Follow the port back through its port buffers to the tie cell
  # and hand the tie's load to the chain.
  set out_term [$block findBTerm "scan_out\[$chain\]"]
  set sink $out_term
  set sink_net [$out_term getNet]
  set tie NULL
  while {$tie eq "NULL"} {
    set driver NULL
    foreach iterm [$sink_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      error "Scan stitch: scan_out\[$chain\] has no driver on [$sink_net getName]"
    }
    set driver_master [[$driver getMaster] getName]
    if {[string match TIE* $driver_master]} {
      set tie $driver
    } elseif {[string match BUF* $driver_master]} {
      set sink [$driver findITerm A]
      set sink_net [$sink getNet]
    } else {
      error "Scan stitch: scan_out\[$chain\] is driven by [$driver getName] ($driver_master), not a tie cell"
    }
  }
  $sink disconnect
  $sink connect $net
  if {[llength [$sink_net getITerms]] == 1 && [llength [$sink_net getBTerms]] == 0} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $sink_net
  }
  lassign [center [$out_term getBBox]] out_x out_y
  set wire [expr {$wire + abs($out_x - $x) + abs($out_y - $y)}]

  lappend report [list $chain $length [[lindex $order 0 0] getName] [[lindex $order end 0] getName] \
    [expr {double($wire) / $dbu}]]
  lappend sinks $sink
}

# Walk every chain from its port and count what it reaches
set reached 0
set problems {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  while {$length <= $total} {
    set next {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        lappend next [$iterm getInst]
      }
    }
    if {[llength $next] != 1} break
    incr length
    set net [[[lindex $next 0] findITerm QN] getNet]
  }
  set expected [lindex $report $chain 1]
  if {$length != $expected} {
    lappend problems "chain $chain reaches $length of its $expected flops"
  } elseif {[[lindex $sinks $chain] getNet] ne $net} {
    lappend problems "chain $chain does not reach scan_out\[$chain\]"
  }
  incr reached $length
}
if {$reached != $total} {
  lappend problems "[expr {$total - $reached}] scan flops are left unstitched"
}

set lines [list [format "%-6s %7s %9s  %-60s %s" chain length wire_um first last]]
foreach entry $report {
  lassign $entry chain length first last wire
  lappend lines [format "%-6d %7d %9.1f  %-60s %s" $chain $length $wire $first $last]
}
if {[info exists ::env(SCAN_REPORT)]} {
  set report_file $::env(SCAN_REPORT)
} else {
  set report_file $::env(REPORTS_DIR)/3_scan_chains.rpt
}
set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]

set lengths [lmap entry $report {lindex $entry 1}]
puts "Scan stitch: $total flops on $chain_count chains of [tcl::mathfunc::min {*}$lengths] to\
  [tcl::mathfunc::max {*}$lengths], [llength $plain] plain flops off the chains"
foreach name $plain {
  puts "  off the chains: $name"
}
puts [format "Scan stitch took %.1f s" [expr {([clock milliseconds] - $started) / 1000.0}]]

if {[llength $problems]} {
  foreach problem $problems {
    puts "SCAN STITCH: $problem"
  }
  error "Scan stitch: [llength $problems] problems"
}

if {[info exists ::env(OUT)]} {
  write_db $::env(OUT)
}
