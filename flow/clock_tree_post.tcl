# Sizing of the legal clock tree against one arrival, port budgets and timing repair

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set start [clock seconds]

# Register outputs are cut while sizing, so that a changed clock arrival re-times only the
# tree and not every path behind it. The cut is lifted at the end.
set clock_arcs [dict create]
set ::clock_sink_pin [dict create]
foreach pin [get_pins -of_objects [get_cells -hierarchical *] -filter "is_clock==1"] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match ICG* $master] || $master eq "bbpll"} continue
  dict set clock_arcs $master [get_property $pin lib_pin_name]
  dict set ::clock_sink_pin [sta::sta_to_db_pin $pin] $pin
}
dict for {master port} $clock_arcs {
  foreach output [get_lib_pins -quiet */$master/* -filter "direction==output"] {
    set_disable_timing -from $port -to [get_property $output name] [get_lib_cells */$master]
  }
}

proc clock_loads {inst} {
  set loads {}
  foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Register and SRAM clock pins below an instance
proc clock_sinks {inst} {
  set pins {}
  foreach iterm [clock_loads $inst] {
    if {[dict exists $::clock_sink_pin $iterm]} {
      lappend pins [dict get $::clock_sink_pin $iterm]
    } else {
      lappend pins {*}[clock_sinks [$iterm getInst]]
    }
  }
  return $pins
}

# Latest rising arrival of a pin at each corner, {corner ps}
proc clock_arrivals {pin} {
  set found [dict create]
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ (\S+) } [$path tag] -> corner]} {
      set arrival [expr {[$path arrival] * 1e12}]
      if {![dict exists $found $corner] || $arrival > [dict get $found $corner]} {
        dict set found $corner $arrival
      }
    }
  }
  $paths finish
  return $found
}

# Mean, earliest and latest arrival of a group at each corner, {corner {mean low high}}
proc clock_stats {pins} {
  sta::find_timing
  set sums [dict create]
  foreach pin $pins {
    dict for {corner arrival} [clock_arrivals $pin] {
      if {![dict exists $sums $corner]} {
        dict set sums $corner [list 0.0 1e30 -1e30]
      }
      lassign [dict get $sums $corner] sum low high
      dict set sums $corner [list [expr {$sum + $arrival}] [expr {min($low, $arrival)}] [expr {max($high, $arrival)}]]
    }
  }
  set stats [dict create]
  dict for {corner values} $sums {
    lassign $values sum low high
    dict set stats $corner [list [expr {$sum / [llength $pins]}] $low $high]
  }
  return $stats
}

# Distance of a group's mean from the target at every corner, plus half its spread. Both
# corners count, because the L and R cells that slow a group at SS do not scale to FF like
# the SL cells around them.
proc clock_cost {pins targets} {
  set cost 0.0
  dict for {corner values} [clock_stats $pins] {
    lassign $values mean low high
    set target [expr {[dict exists $targets $corner] ? [dict get $targets $corner] : 0.0}]
    set cost [expr {$cost + abs($mean - $target) + 0.5 * ($high - $low)}]
  }
  return $cost
}

# A new master drops the estimate of the instance's nets, so they are estimated again
# before the next timing update.
proc clock_resize {inst master} {
  replace_cell [$inst getName] [lindex [get_lib_cells */$master] 0]
  foreach net [get_nets -of_objects [get_cells [$inst getName]]] {
    est::estimate_parasitic_net $net
  }
}

# A feed slowed by a small or slow buffer gave the gate copies on it up to 91.5 ps of clock
# slew at TT (run third-route), against sign-off's 60 ps, and small gate copies left up to
# 109 ps at their registers (run fifth-route). Every stage's load pins are held to 70 ps at
# the slow corner, about 56 ps at TT, below the SDC's clock-path limit of 100 ps.
proc clock_slew_cost {inst} {
  set cost 0.0
  foreach iterm [clock_loads $inst] {
    if {[dict exists $::clock_sink_pin $iterm]} {
      set pin [dict get $::clock_sink_pin $iterm]
    } else {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    set slew [get_property $pin slew_max]
    set cost [expr {$cost + 8.0 * max(0.0, $slew - 70.0)}]
  }
  return $cost
}
# A larger input slows the stage before, whose other loads share the net.
proc clock_input_slew_cost {inst} {
  set iterm [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    return 0.0
  }
  return [clock_slew_cost [$driver getInst]]
}

proc clock_size {inst cost_command masters} {
  set best ""
  set best_cost 1e30
  foreach master $masters {
    clock_resize $inst $master
    set cost [expr {[{*}$cost_command] + [clock_slew_cost $inst] + [clock_input_slew_cost $inst]}]
    if {$cost < $best_cost} {
      set best $master
      set best_cost $cost
    }
  }
  clock_resize $inst $best
}

# A candidate's input load changes the stage before it, so that stage's slew counts in the
# cost. The smaller DC gates have the clock pin of ICGx8DC and slow a gated group in SL,
# which scales with the corners like the rest of the tree.
proc clock_flavors {names} {
  set masters {}
  foreach name $names {
    foreach vt {SL L R} {
      lappend masters ${name}_ASAP7_75t_$vt
    }
  }
  return $masters
}
set ::buffer_masters [clock_flavors {BUFx24 BUFx16f BUFx12f BUFx12}]
set ::gate_masters [concat [clock_flavors {ICGx8DC}] \
  {ICGx6p67DC_ASAP7_75t_SL ICGx5p33DC_ASAP7_75t_SL ICGx4DC_ASAP7_75t_SL ICGx2p67DC_ASAP7_75t_SL}]
proc clock_masters {inst} {
  return [expr {[string match ICG* [[$inst getMaster] getName]] ? $::gate_masters : $::buffer_masters}]
}

# Levels of the tree
set feeds {}
set taps [dict create]
set leaves [dict create]
set sram_drivers {}
set early_leaves [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match clock_star3_* $name]} {
    lappend feeds $inst
  } elseif {[string match clock_sram_* $name]} {
    lappend sram_drivers $inst
  } elseif {[string match clock_tap_* $name]} {
    dict set taps $inst [clock_sinks $inst]
  } elseif {$name in $::clock_early_leaves} {
    dict set early_leaves $inst [clock_sinks $inst]
  } elseif {[string match clock_leaf_* $name]} {
    dict set leaves $inst [clock_sinks $inst]
  } elseif {[string match ICG* $master]} {
    set first [[lindex [clock_loads $inst] 0] getInst]
    if {[string match clock_leaf_* [$first getName]]} {
      dict set taps $inst [clock_sinks $inst]
    } else {
      dict set leaves $inst [clock_sinks $inst]
    }
  }
}

# Tile feeds: the latest tap of the tile at the target, and the tile's SRAMs no later than
# 4 ps after their own target
proc clock_feed_cost {feed groups srams targets sram_targets} {
  set latest [dict create]
  foreach pins $groups {
    dict for {corner values} [clock_stats $pins] {
      set mean [lindex $values 0]
      if {![dict exists $latest $corner] || $mean > [dict get $latest $corner]} {
        dict set latest $corner $mean
      }
    }
  }
  set cost 0.0
  dict for {corner mean} $latest {
    set cost [expr {$cost + abs($mean - [dict get $targets $corner])}]
  }
  foreach pin $srams {
    dict for {corner arrival} [clock_arrivals $pin] {
      set cost [expr {$cost + 4.0 * max(0.0, $arrival - [dict get $sram_targets $corner] - 4.0)}]
    }
  }
  return $cost
}

# Targets: the latest tap group at each corner with every tap at its fastest
dict for {inst pins} $taps {
  clock_size $inst [list clock_cost $pins {}] [clock_masters $inst]
}
proc clock_targets {taps} {
  set targets [dict create]
  set latest ""
  dict for {inst pins} $taps {
    dict for {corner values} [clock_stats $pins] {
      set mean [lindex $values 0]
      if {![dict exists $targets $corner] || $mean > [dict get $targets $corner]} {
        dict set targets $corner $mean
        if {$corner eq "slow"} {
          set latest $inst
        }
      }
    }
  }
  return [list $targets $latest]
}
lassign [clock_targets $taps] targets latest

# The feed of the latest group is then tried at every size, with its taps again at their
# fastest, for as long as that lowers the target at the slow corner. On run
# thirteenth-route's placement the latest group hung on a feed of four taps spread up to
# 115 um from its region hub (clock_star3_28), still the BUFx12 SL it was built with, and
# every other group was slowed about 20 ps at its feed to meet it.
set tried {}
while {1} {
  set input [expr {[string match ICG* [[$latest getMaster] getName]] ? "CLK" : "A"}]
  set feed [[[[$latest findITerm $input] getNet] getFirstOutput] getInst]
  if {![string match clock_star3_* [$feed getName]] || $feed in $tried} {
    break
  }
  lappend tried $feed
  set previous [dict create $feed [[$feed getMaster] getName]]
  set groups {}
  foreach iterm [clock_loads $feed] {
    set load [$iterm getInst]
    if {[dict exists $taps $load]} {
      dict set previous $load [[$load getMaster] getName]
      lappend groups [dict get $taps $load]
    }
  }
  set earliest [dict map {corner value} $targets {expr {0.0}}]
  clock_size $feed [list clock_feed_cost $feed $groups {} $earliest {}] $::buffer_masters
  dict for {inst master} $previous {
    if {$inst ne $feed} {
      clock_size $inst [list clock_cost [dict get $taps $inst] {}] [clock_masters $inst]
    }
  }
  lassign [clock_targets $taps] faster_targets faster_latest
  if {[dict get $faster_targets slow] >= [dict get $targets slow]} {
    dict for {inst master} $previous {
      clock_resize $inst $master
    }
    break
  }
  puts "Clock sizing: [$feed getName] as [[$feed getMaster] getName], target at the slow corner\
    [format %.1f [dict get $targets slow]] to [format %.1f [dict get $faster_targets slow]] ps"
  set targets $faster_targets
  set latest $faster_latest
}
puts "Clock sizing: targets $targets after [expr {[clock seconds] - $start}] s"

# SRAM lead: 36 ps at the slow corner and 38 at the fast one. The macros' 50 ps hold comes
# from a typical view, and a 12 ps lead at FF left their inputs about 20 ps short of hold.
# With a target of 32 ps at FF the sizing reached only 20 to 28 ps there.
set sram_leads {slow 36.0 fast 38.0}
set sram_targets [dict create]
dict for {corner target} $targets {
  dict set sram_targets $corner [expr {$target - [dict get $sram_leads $corner]}]
}

# Tile feeds to the targets
proc clock_size_feeds {feeds taps targets sram_targets} {
  foreach inst $feeds {
    set groups {}
    set srams {}
    foreach iterm [clock_loads $inst] {
      set load [$iterm getInst]
      if {[dict exists $taps $load]} {
        lappend groups [dict get $taps $load]
      } elseif {[string match clock_sram_* [$load getName]]} {
        lappend srams {*}[clock_sinks $load]
      }
    }
    if {[llength $groups]} {
      clock_size $inst [list clock_feed_cost $inst $groups $srams $targets $sram_targets] \
        $::buffer_masters
    }
  }
}
clock_size_feeds $feeds $taps $targets $sram_targets

# Taps, leaves, taps again
dict for {inst pins} $taps {
  clock_size $inst [list clock_cost $pins $targets] [clock_masters $inst]
}
dict for {inst pins} $leaves {
  clock_size $inst [list clock_cost $pins $targets] [clock_masters $inst]
}
dict for {inst pins} $taps {
  clock_size $inst [list clock_cost $pins $targets] [clock_masters $inst]
}

# Feeds and taps once more. A feed sized before the feeds after it on the same region hub
# and before its own taps and leaves left its latest group past the target: the latest
# registers of run thirteenth-route's placement hung on clock_tap_224 behind
# clock_star3_0 (BUFx12 R), 391.9 ps against a target of 379.7 ps at SS.
clock_size_feeds $feeds $taps $targets $sram_targets
dict for {inst pins} $taps {
  clock_size $inst [list clock_cost $pins $targets] [clock_masters $inst]
}

# The port registers' leaves take the fastest size.
dict for {inst pins} $early_leaves {
  clock_size $inst [list clock_cost $pins {}] [clock_masters $inst]
}

# SRAM drivers may take any size. Their input load changes the feed by 2 fF at most.
set sram_masters [clock_flavors {BUFx24 BUFx16f BUFx12f BUFx8 BUFx4f BUFx2}]
foreach inst $sram_drivers {
  clock_size $inst [list clock_cost [clock_sinks $inst] $sram_targets] $sram_masters
}

dict for {master port} $clock_arcs {
  foreach output [get_lib_pins -quiet */$master/* -filter "direction==output"] {
    unset_disable_timing -from $port -to [get_property $output name] [get_lib_cells */$master]
  }
}
puts "Clock sizing: done after [expr {[clock seconds] - $start}] s"

# Sizes change widths, so the cells are legalized again.
detailed_placement
estimate_parasitics -placement

# Port budgets against the registers' mean arrival on the built tree
set ::clock_tree_built 1
source $::env(FUNCTIONAL_SDC)
estimate_parasitics -placement

# Timing repair on the built tree. The tree runs leave it out with CLOCK_TREE_REPAIR=0.
# Hold is repaired in a call of its own. The resizer counts each endpoint it visits as a
# pass, and with 20,235 failing endpoints its default limit of 10,000 passes ended the
# repair after one sweep, at -78.3 ps (RSZ-0064, run fifth-route).
if {$::env(CLOCK_TREE_REPAIR)} {
  repair_timing_helper -setup
  repair_timing_helper -hold -max_passes 1000000
  set hold_slack [sta::worst_slack_cmd min]
  # The repair can stop short on chain heads whose SI pins hang directly on the input
  # ports (flow/hold_delay.tcl), such as those of scan_in[7] and scan_in[9]
  # (g_lane[0].u_lane/u_equalize/im_part_3[0][25] and [18]) in run ninth-route. On the
  # sized tree of that run, before any repair, the scan_in[7] head's early leaf arrived
  # 62.7 ps after the register that the port budgets are timed from (388.2 against
  # 325.5 ps at SS), behind the slower half star, and the head missed hold by 68.1 ps at
  # SS. Five BUFx2 in front of the SI pin alone left it at +3.2 ps, its worst corner then
  # the fast one, so the pins left by the repair get such buffers first. The paths left after that are
  # reported, and a second pass on them may give up setup slack, which the report after it
  # shows. A miss after that is written to 4_cts_hold_miss.rpt with its paths and the
  # stage goes on: the post-route repair (make eco) works on hold again with extracted
  # wires, and sign-off judges it. The database of the miss is kept beside the results
  # for reading.
  if {$hold_slack < 0.0} {
    source $::env(FLOW_DIR)/hold_delay.tcl
    set pins [hold_delay_failing_pins 200]
    puts [format "Hold after the tree's repair: %.1f ps at %d endpoints; delay buffers for %d pins" \
      [expr {$hold_slack * 1e12}] [sta::endpoint_violation_count min] [llength $pins]]
    report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1
    set count [hold_delay_loads $pins BUFx2_ASAP7_75t_R 10]
    set hold_slack [sta::worst_slack_cmd min]
    puts [format "Hold after %d delay buffers: %.1f ps" $count [expr {$hold_slack * 1e12}]]
  }
  if {$hold_slack < 0.0} {
    puts [format "Hold before the second pass: %.1f ps at %d endpoints; the worst paths:" \
      [expr {$hold_slack * 1e12}] [sta::endpoint_violation_count min]]
    report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1
    repair_timing -hold -hold_margin 0 -setup_margin 0 -allow_setup_violations \
      -max_passes 1000000 -verbose
    set hold_slack [sta::worst_slack_cmd min]
    puts [format "Hold after the second pass: %.1f ps" [expr {$hold_slack * 1e12}]]
    report_worst_slack -max -digits 1
  }
  if {$hold_slack < 0.0} {
    set miss_report $::env(REPORTS_DIR)/4_cts_hold_miss.rpt
    set stream [open $miss_report w]
    puts $stream [format "Hold miss after the tree's repair: %.1f ps at %d endpoints" \
      [expr {$hold_slack * 1e12}] [sta::endpoint_violation_count min]]
    close $stream
    report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 \
      >> $miss_report
    write_db $::env(RESULTS_DIR)/4_1_cts_hold_miss.odb
    puts [format "WARNING: hold repair after the tree ended at %.1f ps; paths in %s" \
      [expr {$hold_slack * 1e12}] $miss_report]
  }
  detailed_placement
  estimate_parasitics -placement
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}
