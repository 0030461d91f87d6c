# Global-route detours and timing of a database with global routes (ODB, SDC), or of a
# routed one with its extracted parasitics (SPEF)

set platform $::env(PLATFORM_DIR)
foreach vt {LVT RVT SLVT} {
  foreach pattern {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $pattern $vt SS]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty [file dirname [info script]]/../views/bbpll_ss.lib
read_db $::env(ODB)
read_sdc $::env(SDC)
source $platform/setRC.tcl

# Detours
# A net counts as detoured where its guides reach over 1.5 times its pins' extent plus 5 um.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set nets 0
set detoured 0
set long 0
set long_detoured 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] < 2} continue
  set guides [$net getGuides]
  if {[llength $guides] == 0} continue
  set pins [$net getTermBBox]
  set pin_extent [expr {([$pins dx] + [$pins dy]) / double($dbu)}]
  set x0 [$pins xMin]
  set y0 [$pins yMin]
  set x1 [$pins xMax]
  set y1 [$pins yMax]
  foreach guide $guides {
    set box [$guide getBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  set guide_extent [expr {($x1 - $x0 + $y1 - $y0) / double($dbu)}]
  set over [expr {$guide_extent > 1.5 * $pin_extent + 5.0}]
  incr nets
  incr detoured $over
  if {$pin_extent > 20.0} {
    incr long
    incr long_detoured $over
  }
}
puts "route-probe nets $nets detoured $detoured, over 20 um $long detoured $long_detoured"

# Timing at SS
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -global_routing
}
puts [format "route-probe setup_wns_ps %.1f tns_ns %.1f" [sta::worst_slack -max] [expr {[sta::total_negative_slack -max] / 1000.0}]]
report_check_types -max_slew -max_capacitance -violators

# Failing endpoints grouped by the units of their start and end points (the first level of
# the instance name; the two lanes count as one unit), with the worst slack of each group
proc probe_unit {pin} {
  set name [get_full_name $pin]
  if {[string first / $name] < 0} {
    return "(port)"
  }
  set unit [lindex [split $name /] 0]
  regsub {^g_lane\\?\[[0-9]+\\?\]\.} $unit {g_lane[*].} unit
  return $unit
}
# The clock's share of a failing path: the launch clock's latency less the capture
# clock's, less the reconvergence credit. OpenSTA's clk_skew of a path end adds the setup
# uncertainty to that, so the SDC's 30 ps (set_clock_uncertainty -setup in func.sdc) is
# taken off again. With the 5% derate on each side, most of the share is the part of the
# two clock paths that they do not have in common. Paths from input ports have no launch
# clock path and are left out of the share.
set setup_uncertainty_ps 30.0
set groups [dict create]
set failing 0
set clock_sum 0.0
set clock_count 0
set clock_pass 0
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                -slack_max 0] {
  set slack [get_property $path slack]
  incr failing
  set start [get_property $path startpoint]
  set key "[probe_unit $start] -> [probe_unit [get_property $path endpoint]]"
  if {[probe_unit $start] eq "(port)"} {
    set clock_ps ""
  } else {
    set clock_ps [expr {[$path clk_skew] * 1e12 - $setup_uncertainty_ps}]
    set clock_sum [expr {$clock_sum + $clock_ps}]
    incr clock_count
    if {$slack + $clock_ps >= 0.0} {
      incr clock_pass
    }
  }
  if {![dict exists $groups $key]} {
    dict set groups $key [list 0 $slack 0.0 0]
  }
  lassign [dict get $groups $key] count worst clock_group clock_paths
  if {$clock_ps ne ""} {
    set clock_group [expr {$clock_group + $clock_ps}]
    incr clock_paths
  }
  dict set groups $key [list [incr count] [expr {min($worst, $slack)}] $clock_group $clock_paths]
}
puts "route-probe failing endpoints $failing"
if {$clock_count} {
  puts [format "route-probe clock share of %d paths from registers: mean_ps %.1f, endpoints that pass without it %d" \
    $clock_count [expr {$clock_sum / $clock_count}] $clock_pass]
}
foreach key [lsort -command {apply {{a b} {
  expr {[lindex [dict get $::groups $a] 1] < [lindex [dict get $::groups $b] 1] ? -1 : 1}}}} \
  [dict keys $groups]] {
  lassign [dict get $groups $key] count worst clock_group clock_paths
  set share [expr {$clock_paths ? [format "%.1f" [expr {$clock_group / $clock_paths}]] : "-"}]
  puts [format "route-probe group %-50s endpoints %5d worst_ps %.1f clock_share_ps %s" $key $count \
    $worst $share]
}
report_checks -path_delay max -fields {slew cap fanout} -digits 1
