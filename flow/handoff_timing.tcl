# SPEF, timing model, hand-off SDC and clock-output port timing of one corner and mode

set project [file normalize [file join [file dirname [info script]] ..]]
set odb [expr {[info exists ::env(ODB)] ? $::env(ODB)
  : "$project/build/flow/results/asap7/emporia_eq/base/6_final.odb"}]
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set views [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : "$project/build/views"}]
set sdc_dir [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "$project/flow/constraints"}]
set corner $::env(CORNER)
set mode $::env(MODE)
set spef $::env(SPEF)

# Libraries of this corner alone
# With several corners loaded, write_timing_model gives the fast view the slow corner's
# clock-to-output, so each corner has a session of its own.
if {$corner ni {SS TT FF}} {
  error "CORNER must be SS, TT or FF, not '$corner'"
}
# The kit also ships a newer SIMPLE_RVT_FF file. The views read the releases that the
# flow was timed with.
foreach vt {LVT RVT SLVT} {
  foreach pattern {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $pattern $vt $corner]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $project/views/bbpll_[string tolower $corner].lib

read_db $odb

# Parasitics
# PARASITICS=estimate takes them from placement, for trials on an unrouted database.
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "extract"}]
switch $parasitics {
  extract {
    set routed 0
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getWire] ne "NULL"} {
        incr routed
      }
    }
    if {!$routed} {
      error "[file tail $odb] has no routed net to extract"
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
  }
  estimate {
    source $platform/setRC.tcl
    estimate_parasitics -placement -spef_file $spef
  }
  read {
    read_spef $spef
  }
  default {
    error "PARASITICS must be extract, estimate or read, not '$parasitics'"
  }
}

# Constraints without port drivers
# write_timing_model counts a port's driving cell into every arc that starts there, so the
# model is timed from a copy of the SDC without set_driving_cell. The hand-off SDC gets the
# drivers back.
set stream [open $sdc_dir/$mode.sdc]
set lines [split [read $stream] \n]
close $stream
set model_sdc $views/logs/emporia_eq_${mode}_$corner.sdc
set stream [open $model_sdc w]
set drivers {}
set command ""
foreach line $lines {
  append command $line \n
  if {[string index $line end] eq "\\" || ![info complete $command]} continue
  if {[regexp {^\s*set_driving_cell\s} $command]} {
    lappend drivers [string trim $command]
  } else {
    puts -nonewline $stream $command
  }
  set command ""
}
close $stream
if {![llength $drivers]} {
  error "$mode.sdc sets no port driver"
}

set ::clock_tree_built 1
read_sdc $model_sdc

if {[info exists ::env(LIBERTY)]} {
  write_timing_model -library_name emporia_eq_$corner -cell_name emporia_eq $::env(LIBERTY)
}

if {[info exists ::env(SDC)]} {
  write_sdc -no_timestamp $::env(SDC)
  set stream [open $::env(SDC) a]
  puts $stream "\n# Port drivers"
  foreach driver $drivers {
    puts $stream $driver
  }
  close $stream
}

puts "handoff-timing $corner $mode, without port drivers:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

if {![info exists ::env(PORT_TIMING)]} {
  exit
}

# Port timing against the clock outputs
# The tone link is timed against fft_clk and the decoder link against dec_clk, each at its
# own pin. The data ports get a zero delay from the ideal clk_bb edge at the PLL pin, and
# the clock's arrival L at the clock output moves each figure to that pin's edge. Clock
# uncertainty is left out, the 5% derates stay in, and the shared clock path earns no
# credit, since L late is taken against the registers' early clock and the other way round.
if {$mode ne "func" || ![info exists ::env(LIBERTY)]} {
  error "port timing needs MODE=func and a LIBERTY to add its arcs to"
}
set links {
  fft_clk {tone_valid tone_data[*]}
  dec_clk {out_ready out_valid out_data[*]}
}
set clock [get_clocks clk_bb]
set period [get_property $clock period]
set_clock_uncertainty 0 $clock
foreach {clock_output data_ports} $links {
  set_input_delay 0 -clock $clock [get_ports $data_ports -filter "direction==input"]
  set_output_delay 0 -clock $clock [get_ports $data_ports -filter "direction==output"]
}
sta::find_timing

# Slack at a port is that of its worst path, in ps. From a zero delay at the ideal edge,
# an input's setup is the period less its late slack, and its hold the early slack negated.
# An output's late arrival is the period less its late slack, and its early arrival its
# early slack.
set rows {}
foreach {clock_output data_ports} $links {
  set clock_port [get_ports -quiet $clock_output]
  if {![llength $clock_port]} {
    error "no clock output $clock_output in the netlist"
  }
  set clock_vertex [lindex [[sta::get_port_pin $clock_port] vertices] 0]
  set latency {}
  foreach min_max {min max} {
    set path [sta::vertex_worst_arrival_path_rf $clock_vertex rise $min_max]
    if {$path eq "NULL"} {
      error "clk_bb does not reach $clock_output"
    }
    dict set latency $min_max [expr {[$path arrival] * 1e12}]
  }
  set latency_min [dict get $latency min]
  set latency_max [dict get $latency max]

  foreach port [get_ports $data_ports] {
    set name [get_full_name $port]
    set direction [get_property $port direction]

    # OpenSTA gives a port without a path (the reserved tone bits) zero slack. Such a port
    # gets a row without figures and no arc.
    set late [get_property $port slack_max]
    set early [get_property $port slack_min]
    if {$late == 0 && $early == 0} {
      set paths [expr {$direction eq "input" ? [find_timing_paths -from $port] : [find_timing_paths -to $port]}]
      if {![llength $paths]} {
        lappend rows [list $name $direction $clock_output $latency_min $latency_max "" "" "" "" "" "no path"]
        continue
      }
    }
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6 || abs($early) > 1e6} {
      error "$name has no timed path ($late, $early)"
    }
    if {$direction eq "input"} {
      set setup [expr {$period - $late + $latency_max}]
      set hold [expr {-$early - $latency_min}]
      lappend rows [list $name input $clock_output $latency_min $latency_max $setup $hold "" "" "" ""]
    } else {
      set output_max [expr {$period - $late - $latency_min}]
      set output_min [expr {$early - $latency_max}]
      set slew [expr {[sta::Vertex_slew [lindex [[sta::get_port_pin $port] vertices] 0] rise max] * 1e12}]
      lappend rows [list $name output $clock_output $latency_min $latency_max "" "" $output_max $output_min $slew ""]
    }
  }
}

set stream [open $::env(PORT_TIMING) w]
puts $stream "corner,port,direction,clock_output,latency_min_ps,latency_max_ps,setup_ps,hold_ps,clock_to_output_max_ps,clock_to_output_min_ps,note"
foreach row $rows {
  set fields [list $corner {*}[lrange $row 0 2]]
  foreach value [lrange $row 3 8] {
    lappend fields [expr {$value eq "" ? "" : [format %.1f $value]}]
  }
  lappend fields [lindex $row 10]
  puts $stream [join $fields ,]
}
close $stream
puts "handoff-timing [llength $rows] ports against [dict keys $links], [llength [lsearch -all -index 10 -exact $rows "no path"]] of them without a path, written to $::env(PORT_TIMING)"

# Arcs against the clock outputs
# The model writer times ports only against clocks that enter on a port, and clk_bb starts
# at the PLL pin, so it gives the data ports no arc. It also puts an arc from each clock
# output to itself, taken from the generated clock on that port. Those arcs are dropped, and
# each data port gets scalar setup and hold, or clock-to-output, arcs against its clock
# output from the figures above.
proc timing_group {related type tables} {
  set text "      timing() {\n        related_pin : \"$related\";\n        timing_type : $type;\n"
  foreach {table value} $tables {
    append text "        ${table}(scalar) {\n          values(\"[format %.4f $value]\");\n        }\n"
  }
  append text "      }\n"
  return $text
}

set arcs [dict create]
foreach row $rows {
  lassign $row name direction clock_output - - setup hold output_max output_min slew note
  if {$note ne ""} continue
  if {$direction eq "input"} {
    set text [timing_group $clock_output setup_rising [list rise_constraint $setup fall_constraint $setup]]
    append text [timing_group $clock_output hold_rising [list rise_constraint $hold fall_constraint $hold]]
  } else {
    set text [timing_group $clock_output rising_edge \
      [list cell_rise $output_max cell_fall $output_max rise_transition $slew fall_transition $slew]]
  }
  dict set arcs $name $text
}

set stream [open $::env(LIBERTY)]
set lines [split [read $stream] \n]
close $stream
set patched {}
set pin ""
set added 0
set dropped 0
set skipping 0
foreach line $lines {
  if {[regexp {^(\s*)pin\("([^"]+)"\) \{$} $line -> indent name]} {
    set pin $name
    set pin_end "$indent\}"
  } elseif {$pin ne "" && $line eq $pin_end} {
    if {[dict exists $arcs $pin]} {
      append patched [dict get $arcs $pin]
      incr added
    }
    set pin ""
  } elseif {$pin in [dict keys $links] && [regexp {^(\s*)timing\(\) \{$} $line -> group_indent]} {
    set skipping 1
    set group_end "$group_indent\}"
    incr dropped
    continue
  }
  if {$skipping} {
    if {$line eq $group_end} {
      set skipping 0
    }
    continue
  }
  append patched $line \n
}
if {$added != [dict size $arcs]} {
  error "arcs went to $added of [dict size $arcs] ports in $::env(LIBERTY)"
}
set stream [open $::env(LIBERTY) w]
puts -nonewline $stream [string trimright $patched \n]\n
close $stream
puts "handoff-timing $added ports given arcs against the clock outputs, $dropped arcs of the clock outputs dropped"
