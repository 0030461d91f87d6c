# Post-route timing ECO on a routed emporia_eq database

set project [file normalize [file join [file dirname [info script]] ..]]
set platform $::env(PLATFORM_DIR)
set output $::env(ECO_OUT)
set stem [file rootname $output]
set placed_odb $stem.placed.odb
set threads $::env(NUM_CORES)
set_thread_count $threads

# The repair step holds three corners of extracted parasitics (12 GB at this size), and
# the router's model of the block took up to 26 GB in the flow. Each step runs in a
# session of its own, so that neither carries the other's memory.
switch $::env(ECO_STEP) {
  repair {}
  route {}
  default {
    error "ECO_STEP must be repair or route, not '$::env(ECO_STEP)'"
  }
}

# One line a corner: worst slack in ps and total in ns, for setup and hold
proc report_corners {label parasitics} {
  puts "eco $label parasitics: $parasitics"
  foreach corner {SS TT FF} {
    puts [format "eco %s %s setup_ws_ps %.1f setup_tns_ns %.2f hold_ws_ps %.1f hold_tns_ns %.2f" $label $corner \
      [sta::worst_slack -corner $corner -max] [expr {[sta::total_negative_slack -corner $corner -max] / 1000.0}] \
      [sta::worst_slack -corner $corner -min] [expr {[sta::total_negative_slack -corner $corner -min] / 1000.0}]]
  }
  puts [format "eco %s all setup_failing %d hold_failing %d" $label \
    [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
}

# Worst hold slack in ps over a set of endpoint pins, at any corner
proc port_hold_slack {pins} {
  set worst 1e30
  foreach pin $pins {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

if {$::env(ECO_STEP) eq "repair"} {

  # Libraries by corner
  # The releases are the ones the flow was timed with. The kit also holds a newer
  # SIMPLE_RVT_FF file.
  define_corners SS TT FF
  foreach corner {SS TT FF} {
    foreach vt {L R SL} {
      foreach pattern {AO_%sVT_%s_nldm_211120.lib.gz INVBUF_%sVT_%s_nldm_220122.lib.gz
                       OA_%sVT_%s_nldm_211120.lib.gz SEQ_%sVT_%s_nldm_220123.lib
                       SIMPLE_%sVT_%s_nldm_211120.lib.gz} {
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[format $pattern $vt $corner]
      }
    }
    read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
    read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
    read_liberty -corner $corner $project/views/bbpll_[string tolower $corner].lib
  }

  read_db $::env(ECO_ODB)
  set block [ord::get_db_block]

  # Extracted parasitics, then the constraints
  # The port budgets in the SDC are measured on the propagated tree when it is read, so
  # the SPEF comes first, as in sign-off.
  foreach corner {SS TT FF} {
    read_spef -corner $corner [string map [list CORNER $corner] $::env(ECO_SPEF)]
  }
  # The constraints are those of the flow that built ECO_ODB. A newer checkout's SDC can
  # name ports that the database does not have (fft_clk and dec_clk for fifth-route).
  source $platform/setRC.tcl
  set sdc [file normalize $::env(ECO_SDC)]
  set ::env(FLOW_DIR) [file dirname [file dirname $sdc]]
  set ::clock_tree_built 1
  read_sdc $sdc
  set_dont_use $::env(DONT_USE_CELLS)

  report_corners before "extracted (SPEF of every net)"

  # Fillers and decaps leave room for the new cells. Their masters are kept in the
  # database for the route step, which puts them back.
  set fill_masters {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
      lappend fill_masters [[$inst getMaster] getName]
    }
  }
  set fill_masters [lsort -unique $fill_masters]
  if {![llength $fill_masters]} {
    error "[file tail $::env(ECO_ODB)] has no fillers"
  }
  set property [odb::dbStringProperty_find $block eco_fill_masters]
  if {$property eq "NULL"} {
    odb::dbStringProperty_create $block eco_fill_masters $fill_masters
  } else {
    $property setValue $fill_masters
  }
  remove_fillers

  # Placement and connections of every cell before the repair
  # A cell is known by its footprint, the outline and pin shapes of its master. A Vt swap
  # keeps the footprint, so it keeps its place and its wires.
  set ::footprints [dict create]
  proc footprint {master} {
    set name [$master getName]
    if {![dict exists $::footprints $name]} {
      set shapes {}
      foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            lappend shapes [list [$mterm getName] [expr {$layer eq "NULL" ? "" : [$layer getName]}] \
              [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
      dict set ::footprints $name [list [$master getWidth] [$master getHeight] [lsort $shapes]]
    }
    return [dict get $::footprints $name]
  }
  proc cell_state {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    return [list [footprint [$inst getMaster]] [$inst getLocation] [$inst getOrient] $nets]
  }
  set before [dict create]
  set masters [dict create]
  set status [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [cell_state $inst]
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set status [$inst getName] [$inst getPlacementStatus]
  }

  # Repair
  global_route -start_incremental
  # On a routed database repair_timing routes each new net globally as it goes, one run
  # over the whole grid for every buffer, and the hold repair showed no progress after
  # ten minutes. The new nets are estimated from placement instead, and are routed
  # together at -end_incremental.
  rename design_is_routed eco_design_is_routed
  proc design_is_routed {args} {
    return 0
  }
  est::set_parasitics_src placement

  # Nets with a pin within 10% of the slew limit on the extracted parasitics are repaired
  # again in stages of at most 40 um of wire (flow/slew_fix.tcl), before the setup pass,
  # which may then size around the new buffers. The margin takes in the nets that a
  # changed route next door can push over the limit. A pin that the estimates still read
  # over the limit gets a second round.
  source $project/flow/slew_fix.tcl
  set slew_pins [slew_fix_violators 10]
  set slew_cells [slew_fix_nets $slew_pins 40 $::env(SLEW_MARGIN) $::env(CAP_MARGIN)]
  puts "eco slew pins [llength $slew_pins] within 10% of the limit, $slew_cells cells added"
  set slew_pins [slew_fix_violators]
  if {[llength $slew_pins]} {
    set slew_cells [slew_fix_nets $slew_pins 40 $::env(SLEW_MARGIN) $::env(CAP_MARGIN)]
    puts "eco slew second round: [llength $slew_pins] pins over the limit, $slew_cells cells added"
  }

  # Setup gets one bounded pass over the worst twentieth of its failing endpoints, as in
  # the flow after the tree, with Vt swaps, sizing and pin swaps only. Removing a buffer
  # merges two routed nets, which the incremental router stopped on here (GRT-0703), and
  # a routed block has no room for rebuffering long paths.
  repair_timing -setup -setup_margin 0 -repair_tns 5 -max_iterations 1000 -sequence vt_swap,sizeup,swap

  # The Vt swaps above take SLVT without a budget: on ninth-route's database a second ECO
  # pass took the share from 24.8% to 25.8% (2,642 more SLVT cells). Spare SLVT cells go
  # back to RVT until the share is within 24.9% (flow/slvt_budget.tcl), each off the clock
  # network, with at least 100 ps of setup slack at every corner and on no net with a pin
  # over 160 ps, half the slew limit: without that rule, 2,389 cells taken by slack alone
  # left the setup and hold figures as they were on estimates but put 4 pins over the slew
  # limit; with candidates off the tree by name only, the clock-output buffers went to RVT
  # and made fft_clk and dec_clk 19.1 and 24.8 ps later at SS.
  source $project/flow/slvt_budget.tcl
  slvt_recover 24.9 100 160

  # Registers behind the data input ports
  # The shift mode takes the port budgets through the scan_clk line, whose early and late
  # derates leave these paths 14.1, 10.0 and 6.1 ps worse at SS, TT and FF than in func
  # (fifth-route sign-off). Paths between registers time the same in both modes. These
  # registers get 15 ps more hold uncertainty while the repair runs. A pin's uncertainty
  # replaces the clock's 10 ps, so it is set to 25 ps.
  set port_ends [get_fanout -from [get_ports {tone_valid tone_data[*] out_ready scan_in[*]}] \
    -flat -endpoints_only]
  set port_clock_pins [get_pins -of_objects [get_cells -of_objects $port_ends] -filter "is_clock==1"]
  set_clock_uncertainty -hold 25 $port_clock_pins
  puts [format "eco port registers %d, endpoints %d, hold_ws_ps %.1f with the shift allowance" \
    [llength $port_clock_pins] [llength $port_ends] [port_hold_slack $port_ends]]

  # Hold comes last, because the setup pass speeds up short paths too. Run after the hold
  # repair, it left 32 hold endpoints at up to -15 ps at FF on the third-route database.
  # Hold is repaired to 15 ps at every corner, which binds at FF. Sign-off times
  # each corner on a fresh extraction, and the new nets are only estimated here. Hold
  # inside the block also read 4 to 6 ps worse in flat timing than alone.
  # The resizer counts every endpoint it visits as a pass, so with its default of 10,000
  # passes a repair that starts with more failing endpoints makes one sweep and stops
  # (RSZ-0064 after the tree in fifth-route, with 20,235 endpoints and one buffer each).
  repair_timing -hold -hold_margin 15 -setup_margin 0 -max_passes 1000000
  rename design_is_routed {}
  rename eco_design_is_routed design_is_routed

  # New and resized cells are legalized around the rest, which stays where it is routed.
  set changed [dict create]
  set swapped 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      dict set changed $name new
    } elseif {[lindex [dict get $before $name] 0] ne [footprint [$inst getMaster]]} {
      dict set changed $name resized
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
      incr swapped
    }
  }
  foreach inst [$block getInsts] {
    if {![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $status $name]} {
      $inst setPlacementStatus [dict get $status $name]
    }
  }
  check_placement

  # Wires of every net whose pins changed, moved or were reconnected, old and new names
  set touched [dict create]
  set removed 0
  dict for {name state} $before {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set now {}
      incr removed
    } else {
      set now [cell_state $inst]
      if {$now eq $state} {
        continue
      }
    }
    foreach net_name [concat [lindex $state 3] [lindex $now 3]] {
      if {$net_name ne ""} {
        dict set touched $net_name 1
      }
    }
  }
  dict for {name kind} $changed {
    if {$kind eq "new"} {
      foreach net_name [lindex [cell_state [$block findInst $name]] 3] {
        if {$net_name ne ""} {
          dict set touched $net_name 1
        }
      }
    }
  }
  set rerouted {}
  foreach net_name [dict keys $touched] {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    lappend rerouted $net
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set counts [dict create new 0 resized 0]
  dict for {name kind} $changed {
    dict incr counts $kind
  }
  puts "eco cells [dict get $counts new] new, [dict get $counts resized] resized, $swapped swapped in place, $removed removed"
  puts "eco nets [llength $rerouted] unrouted for the router"
  global_route -end_incremental -congestion_iterations 30 -verbose \
    -congestion_report_file $stem.congestion.rpt

  # The nets that lost their wires are estimated from their legal pins. The repair has
  # already estimated the other nets it touched, and the rest keep the SPEF.
  foreach net $rerouted {
    est::estimate_parasitic_net [sta::find_net [$net getName]]
  }
  puts [format "eco after port_registers hold_ws_ps %.1f with the shift allowance" [port_hold_slack $port_ends]]
  unset_clock_uncertainty -hold $port_clock_pins
  report_corners after "extracted, except placement estimates for the nets of new, resized and swapped cells"
  puts "eco after slew pins [llength [slew_fix_violators]] over the limit"

  write_db $placed_odb
  write_sdc -no_timestamp $stem.sdc
  exit 0
}

# Route step
read_db $placed_odb
set block [ord::get_db_block]
if {![grt::have_routes]} {
  error "[file tail $placed_odb] has no global routes"
}

# A pin named by the router as without access point (DRT-1231) gets its net routed afresh
# too. Such pins sat on nets that the ECO had not touched.
# The router prints the database's names, whose brackets carry backslashes, so the list
# is split on white space and not read as a Tcl list.
if {[info exists ::env(ECO_REROUTE_PINS)]} {
  foreach pin_name [regexp -all -inline {\S+} $::env(ECO_REROUTE_PINS)] {
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "ECO_REROUTE_PINS: no connected pin $pin_name"
    }
    set wire [[$iterm getNet] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts "eco reroute [[$iterm getNet] getName] for $pin_name"
  }
}

set drc_report $stem.drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1

# Fill
set property [odb::dbStringProperty_find $block eco_fill_masters]
if {$property eq "NULL"} {
  error "[file tail $placed_odb] does not name its filler masters"
}
filler_placement [$property getValue]
check_placement
global_connect

write_db $output

# Violations left by the router
if {![file exists $drc_report]} {
  error "router wrote no report $drc_report"
}
set violations 0
set file [open $drc_report]
while {[gets $file line] >= 0} {
  if {[string match "violation type:*" [string trim $line]]} {
    incr violations
  }
}
close $file
puts "eco drt_violations $violations"
if {$violations} {
  error "$violations routing violations left, see $drc_report"
}
