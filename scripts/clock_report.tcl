# Clock figures at one corner and mode, with propagated clocks

set start [clock seconds]
set corner $::env(CORNER)
set mode $::env(MODE)
set platform $::env(PLATFORM_DIR)
set project [file normalize [file join [file dirname [info script]] ..]]
set problems 0

proc fail {args} {
  puts "FAIL [join $args]"
  incr ::problems
}

proc error_line {args} {
  puts "ERROR [join $args]"
  incr ::problems
}

# One corner's libraries in a session of its own
set corner_tags {SS ss TT tt FF ff}
foreach vt {LVT RVT SLVT} {
  foreach lib [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_*.lib*] {
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty [file join $project views bbpll_[dict get $corner_tags $corner].lib]

read_db $::env(ODB)
set block [ord::get_db_block]
source $platform/setRC.tcl

# Clock outputs
# A database without one of the ports fails here. Its constraints are then read past the
# commands that name the port, so that every other figure is still measured.
set clock_ports {fft_clk dec_clk}
set missing_outputs {}
foreach port $clock_ports {
  if {[$block findBTerm $port] eq "NULL"} {
    lappend missing_outputs $port
  }
}
set ::clock_tree_built 1
if {[llength $missing_outputs]} {
  set ::sta_continue_on_error 1
}
read_sdc [file join $project flow constraints $mode.sdc]
set ::sta_continue_on_error 0

if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "extracted $::env(SPEF)"
} else {
  # Same wire model as flow/clock_tree.tcl
  set_wire_rc -clock -h_resistance 1.45e-2 -h_capacitance 0.135 \
    -v_resistance 1.45e-2 -v_capacitance 0.135
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

set clock_name [dict get {func clk_bb shift clk_scan} $mode]
set clock [get_clocks $clock_name]
if {$mode eq "func"} {
  set source u_pll/clk_out
  set source_net [[[$block findInst u_pll] findITerm clk_out] getNet]
} else {
  set source scan_clk
  set source_net [[$block findBTerm scan_clk] getNet]
}
puts "clock-report $corner $mode clock $clock_name source $source parasitics $parasitics"

# In shift the gates are held open by their test enable, and OpenSTA then passes no edge
# through them. Their SE pins are released here, which changes no delay on the clock path.
if {$mode eq "shift"} {
  set gate_test_pins [get_pins -quiet -of_objects [get_cells -hierarchical -filter "ref_name=~ICG*"] -filter "name==SE"]
  if {[llength $gate_test_pins]} {
    set_case_analysis 0 $gate_test_pins
  }
}

# Sinks
set flop_pins {}
set sram_pins {}
foreach pin [get_pins -of_objects [get_cells -hierarchical *] -filter "is_clock==1"] {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {[string match fakeram_* $master]} {
    lappend sram_pins $pin
  } elseif {[string match ICG* $master] || $master eq "bbpll"} {
    continue
  } else {
    lappend flop_pins $pin
  }
}

sta::find_timing

proc pin_arrival {pin min_max} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise $min_max]
  if {$path eq "NULL"} {
    return ""
  }
  return [expr {[$path arrival] * 1e12}]
}

set no_arrival {}
proc arrivals_of {pins min_max} {
  set values {}
  foreach pin $pins {
    set value [pin_arrival $pin $min_max]
    if {$value eq ""} {
      lappend ::no_arrival [get_full_name $pin]
      continue
    }
    lappend values $value
  }
  return $values
}

proc mean {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [expr {$sum / [llength $values]}]
}

proc spread {values} {
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

proc figure {value} {
  return [format %.1f $value]
}

set flop_late [arrivals_of $flop_pins max]
set flop_early [arrivals_of $flop_pins min]
set sram_late [arrivals_of $sram_pins max]
set sram_early [arrivals_of $sram_pins min]

# Clock network
# The walk starts at the source and passes through every cell output that OpenSTA counts
# in this clock's network, so buffers of any kind, the mux, the gates and the clock
# outputs' branches are all covered, while register outputs end it.
set network_nets {}
foreach net [sta::find_clk_nets $clock] {
  dict set network_nets [$net getName] 1
}
set network_pins {}
set network_ports {}
set driver_pins {}
set queue [list $source_net]
set visited [dict create [$source_net getName] 1]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach bterm [$net getBTerms] {
    lappend network_ports [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    lappend network_pins $name
    if {[$iterm isOutputSignal]} {
      lappend driver_pins $name
      continue
    }
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal]} continue
      set next [$output getNet]
      if {$next eq "NULL"} continue
      set next_name [$next getName]
      if {[dict exists $network_nets $next_name] && ![dict exists $visited $next_name]} {
        dict set visited $next_name 1
        lappend queue $next
      }
    }
  }
}

# A clock net that the SPEF misses would be timed without its wire, so it is an error.
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  set scene [sta::cmd_scene]
  set unextracted {}
  foreach name $driver_pins {
    if {![sta::parasitics_annotated [get_pins $name] $scene]} {
      lappend unextracted $name
    }
  }
  if {[llength $unextracted]} {
    error_line parasitics [llength $unextracted] clock drivers without extracted parasitics, first [lindex $unextracted 0]
  }
}

# Clock-path slew, the worse edge of every pin and port on the network
proc pin_slew {pin} {
  set vertex [lindex [$pin vertices] 0]
  return [expr {max([sta::Vertex_slew $vertex rise max], [sta::Vertex_slew $vertex fall max]) * 1e12}]
}
set worst_slew ""
set worst_slew_pin ""
set slew_over 0
set slew_objects {}
set slew_pin_count [expr {[llength $network_pins] + [llength $network_ports]}]
foreach name $network_pins {
  lappend slew_objects $name [get_pins $name]
}
foreach name $network_ports {
  lappend slew_objects $name [sta::get_port_pin [get_ports $name]]
}
foreach {name pin} $slew_objects {
  set slew [pin_slew $pin]
  if {$slew > 100.0} {
    incr slew_over
  }
  if {$worst_slew eq "" || $slew > $worst_slew} {
    set worst_slew $slew
    set worst_slew_pin $name
    set worst_slew_net [get_full_name [get_nets -of_objects $pin]]
  }
}

puts "sinks [llength $flop_pins] registers [llength $sram_pins] srams"
if {[llength $no_arrival]} {
  set first [lindex [lsort -unique $no_arrival] 0]
  error_line sinks [llength [lsort -unique $no_arrival]] clock pins without a clock arrival, first $first
}
if {[llength $flop_pins] == 0 || [llength $sram_pins] != 20} {
  error_line sinks expected registers and 20 SRAMs
}
if {[llength $flop_late] == 0 || [llength $sram_late] == 0 || [llength $flop_early] == 0 || [llength $sram_early] == 0} {
  error_line figures no insertion, skew, spread or lead without register and SRAM arrivals
  set flop_mean ""
} else {

  # Insertion, with M the registers' mean arrival
  # The limit is the PLL pin's, so shift, which starts at the scan_clk port, has none.
  set all_late [concat $flop_late $sram_late]
  set all_early [concat $flop_early $sram_early]
  set insertion [tcl::mathfunc::max {*}$all_late]
  set flop_mean [mean $flop_late]
  if {$mode eq "func"} {
    puts "insertion_ps [figure $insertion] mean [figure $flop_mean] limit 350"
    if {$insertion > 350.0} {
      fail insertion_ps [figure $insertion] over 350
    }
  } else {
    puts "insertion_ps [figure $insertion] mean [figure $flop_mean] limit none"
  }

  # Skew and spread compare arrivals of one analysis, late with late and early with early,
  # and take the larger. Late against early would count the 5% OCV derates of the whole
  # insertion as skew, about 33 ps at SS.
  set skew [expr {max([spread $all_late], [spread $all_early])}]
  puts "skew_ps [figure $skew] limit 80"
  if {$skew > 80.0} {
    fail skew_ps [figure $skew] over 80
  }

  # Aims, reported only
  set flop_spread [expr {max([spread $flop_late], [spread $flop_early])}]
  puts "register_spread_ps [figure $flop_spread] aim 30 [expr {$flop_spread <= 30.0 ? "met" : "missed"}]"
  set lead_least [expr {$flop_mean - [tcl::mathfunc::max {*}$sram_late]}]
  set lead_most [expr {$flop_mean - [tcl::mathfunc::min {*}$sram_late]}]
  set lead "sram_lead_ps [figure $lead_least] to [figure $lead_most]"
  switch $corner {
    SS {
      set met [expr {$lead_least >= 25.0 && $lead_most <= 40.0}]
      puts "$lead aim 25 to 40 [expr {$met ? "met" : "missed"}]"
    }
    FF {
      puts "$lead aim at least 30 [expr {$lead_least >= 30.0 ? "met" : "missed"}]"
    }
    default {
      puts "$lead aim none"
    }
  }
}

if {$worst_slew eq ""} {
  error_line clock_slew_ps no clock-network pins found from $source
} else {
  puts "clock_slew_ps [figure $worst_slew] limit 100 at $worst_slew_pin net $worst_slew_net pins $slew_pin_count over $slew_over"
  if {$worst_slew > 100.0} {
    fail clock_slew_ps [figure $worst_slew] over 100 at $worst_slew_pin net $worst_slew_net, $slew_over of $slew_pin_count pins
  }
}

# Clock outputs: latency L to the port against M
# The port carries a generated clock, whose arrival there is the master's latency to it. A
# port that the walk did not reach would show an ideal arrival, so it fails instead.
foreach port $clock_ports {
  if {$port in $missing_outputs} {
    fail clock_output $port missing port
    continue
  }
  if {$port ni $network_ports} {
    fail clock_output $port unreachable from $source
    continue
  }
  set latency [pin_arrival [sta::get_port_pin [get_ports $port]] max]
  if {$latency eq "" || $latency <= 0.0 || $flop_mean eq ""} {
    error_line clock_output $port latency or register mean not computed
    continue
  }
  set margin [expr {$flop_mean - $latency}]
  puts "clock_output_ps $port L [figure $latency] M [figure $flop_mean] M-L [figure $margin] limit 60"
  if {$margin < 60.0} {
    fail clock_output $port M-L [figure $margin] under 60
  }
}

set seconds [expr {[clock seconds] - $start}]
if {$problems} {
  puts "clock-report FAIL ($corner $mode) problems $problems seconds $seconds"
  exit 1
}
puts "clock-report PASS ($corner $mode) seconds $seconds"
