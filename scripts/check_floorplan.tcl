# Floorplan and scan targets on a placed database

read_db $::env(ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

# Utilization: cells, taps and macros over the core
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} continue
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $used / $core_area}]
set target $::env(CORE_UTILIZATION_TARGET)
set tolerance $::env(CORE_UTILIZATION_TOLERANCE)
puts [format "utilization %.1f%% (target %s +- %s), core %.2f x %.2f um" $utilization $target $tolerance \
  [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
if {abs($utilization - $target) > $tolerance} {
  fail [format "utilization %.1f%% is off the %s%% target" $utilization $target]
}
set aspect [expr {double([$core dx]) / [$core dy]}]
puts [format "aspect %.3f (target %s +- 0.1)" $aspect $::env(CORE_ASPECT)]
if {abs($aspect - $::env(CORE_ASPECT)) > 0.1} {
  fail [format "aspect %.3f is off the %s target" $aspect $::env(CORE_ASPECT)]
}

# PLL keep-out: no cell within the halo, no signal wire over the body
set pll [$block findInst u_pll]
set body [$pll getBBox]
set halo [expr {round($::env(PLL_HALO_UM) * $dbu)}]
set keep_x0 [expr {[$body xMin] - $halo}]
set keep_y0 [expr {[$body yMin] - $halo}]
set keep_x1 [expr {[$body xMax] + $halo}]
set keep_y1 [expr {[$body yMax] + $halo}]
set intruders 0
foreach inst [$block getInsts] {
  if {$inst eq $pll || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  if {[$box xMin] < $keep_x1 && [$box xMax] > $keep_x0 && [$box yMin] < $keep_y1 && [$box yMax] > $keep_y0} {
    incr intruders
    if {$intruders <= 5} {
      fail "[$inst getName] ([[$inst getMaster] getName]) lies in the PLL halo"
    }
  }
}
puts "cells in the PLL halo: $intruders"

# Wires may end on the pins, which sit in the top 0.12 um of the body.
set body_top [expr {[$body yMax] - round(0.12 * $dbu)}]
set over_pll 0
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape xMax] > [$body xMin] && [$shape xMin] < [$body xMax] &&
          [$shape yMax] > [$body yMin] && [$shape yMin] < $body_top} {
        incr over_pll
        fail "net [$net getName] has a wire over the PLL"
        break
      }
    }
  }
}
puts "signal nets over the PLL: $over_pll"

# Port sides
set die [$block getDieArea]
set sides {
  {tone_* fft_clk} west
  {out_* dec_clk} east
  {ref_clk rst_n pll_*} south
  {scan_*} north
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set expected ""
  foreach {patterns side} $sides {
    foreach pattern $patterns {
      if {$expected eq "" && [string match $pattern $name]} {
        set expected $side
      }
    }
  }
  set box [$bterm getBBox]
  set actual inside
  if {[$box xMin] == [$die xMin]} {
    set actual west
  } elseif {[$box xMax] == [$die xMax]} {
    set actual east
  } elseif {[$box yMin] == [$die yMin]} {
    set actual south
  } elseif {[$box yMax] == [$die yMax]} {
    set actual north
  }
  if {$expected eq ""} {
    fail "port $name has no side in the floorplan"
  } elseif {$actual ne $expected} {
    fail "port $name is on the $actual side, not $expected"
  }
}

# Macros keep their pins on a vertical edge
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    fail "macro [$inst getName] is turned [$inst getOrient]"
  }
}

# SRAM pins on the M4 tracks, where the detailed router can reach them
set m4 [$tech findLayer M4]
set m4_grid [lsort -integer -unique [[$block findTrackGrid $m4] getGridY]]
set m4_origin [lindex $m4_grid 0]
set m4_pitch [expr {[lindex $m4_grid 1] - $m4_origin}]
foreach inst [$block getInsts] {
  if {![string match fakeram_* [[$inst getMaster] getName]]} continue
  set off_track 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set box [$iterm getBBox]
    if {(([$box yMin] + [$box yMax]) / 2 - $m4_origin) % $m4_pitch != 0} {
      incr off_track
    }
  }
  if {$off_track > 0} {
    fail "macro [$inst getName] has $off_track pins off the M4 tracks"
  }
}

# Routing layers
set top_signal [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
if {$top_signal > [[$tech findLayer M7] getRoutingLevel]} {
  fail "MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER) is above M7"
}
set high_layers 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > [[$tech findLayer M7] getRoutingLevel]} {
          incr high_layers
          fail "port [$bterm getName] has a pin on [[$box getTechLayer] getName]"
        }
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set layer [$path_shape cget -layer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > [[$tech findLayer M7] getRoutingLevel]} {
        incr high_layers
        fail "net [$net getName] is routed on [$layer getName]"
        break
      }
    }
  }
}
puts "signal shapes above M7: $high_layers"

# Scan chains, once stitched: each scan_in port leads through its chain to a scan_out port
# Scan nets may pass through buffers, which timing repair and hold fixing insert.
proc scan_loads {net} {
  set loads {}
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend loads $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend loads $iterm
      } elseif {[regexp {^(BUF|HB)} $master]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend nets $out
        }
      }
    }
  }
  return $loads
}

# The next flop or scan_out port of a chain. A flop's output also feeds its functional
# loads, and repair may put those behind buffers, so only a path to an SI pin counts.
proc next_stage {net} {
  set loads [scan_loads $net]
  if {[llength $loads] != 1} {
    return {}
  }
  set load [lindex $loads 0]
  if {[string match *dbBTerm $load]} {
    return [list port [$load getName]]
  }
  return [list flop [[[$load getInst] findITerm QN] getNet]]
}

set chain_inputs [lsort -dictionary [lmap bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} continue
  set bterm
}]]
set stitched 0
set chains 0
foreach bterm $chain_inputs {
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  # A port whose net reaches no SI pin, through buffers at most, heads no chain yet.
  if {[lindex [next_stage $net] 0] ne "flop"} continue
  incr stitched
  set flops 0
  set end ""
  while {$end eq "" && $flops <= 100000} {
    lassign [next_stage $net] kind next
    switch $kind {
      flop { incr flops; set net $next }
      port { set end $next }
      default { break }
    }
  }
  if {$end eq ""} {
    fail "chain from [$bterm getName] ends after $flops flops without reaching a scan_out port"
  } else {
    incr chains
    puts "chain [$bterm getName] -> $end: $flops flops"
  }
}
if {$stitched == 0} {
  puts "scan chains: not stitched yet"
} elseif {$chains != [llength $chain_inputs]} {
  fail "$chains scan chains for [llength $chain_inputs] scan_in ports"
}

# Chain rules, once scan_out is driven by the chains
proc scan_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

set scan_flops {}
set plain_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    lappend scan_flops $inst
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
    lappend plain_flops $inst
  }
}
set chain_ports [lsort -dictionary [lmap bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]]} continue
  set bterm
}]]
set driven 0
foreach bterm $chain_ports {
  if {[regexp {/QN$} [scan_source [$bterm getNet]]]} {
    incr driven
  }
}
set synchronizer {^(u_lock_sync|u_reset_sync)[./]}
if {$driven == 0} {
  puts "chain rules: scan_out is not driven by chains yet"
} else {
  if {[llength $chain_ports] != 16} {
    fail "[llength $chain_ports] scan_out ports, not 16"
  }
  set on_chain [dict create]
  set lengths {}
  for {set chain 0} {$chain < [llength $chain_ports]} {incr chain} {
    set in_term [$block findBTerm "scan_in\[$chain\]"]
    if {$in_term eq "NULL" || [$in_term getNet] eq "NULL"} {
      fail "scan_in\[$chain\] heads no chain"
      continue
    }
    set loads [scan_loads [$in_term getNet]]
    set length 0
    set last ""
    while 1 {
      if {[llength $loads] != 1} {
        fail "chain $chain has [llength $loads] successors after [expr {$last eq "" ? "scan_in" : $last}]"
        break
      }
      set load [lindex $loads 0]
      if {[string match scan_out* [$load getName]]} {
        if {[$load getName] ne "scan_out\[$chain\]"} {
          fail "chain $chain ends at [$load getName]"
        }
        break
      }
      set inst [$load getInst]
      set last [$inst getName]
      if {[dict exists $on_chain $last]} {
        fail "$last is reached twice, from chains [dict get $on_chain $last] and $chain"
        break
      }
      dict set on_chain $last $chain
      incr length
      set loads [scan_loads [[$inst findITerm QN] getNet]]
    }
    lappend lengths $length
    if {[regexp $synchronizer $last]} {
      fail "chain $chain ends on the synchronizer flop $last"
    }
  }
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  puts "chain lengths: $lengths"
  if {$longest - $shortest > 1} {
    fail "chain lengths range from $shortest to $longest"
  }
  set missing 0
  foreach inst $scan_flops {
    if {![dict exists $on_chain [$inst getName]]} {
      if {[incr missing] <= 5} {
        fail "[$inst getName] is on no chain"
      }
    }
  }
  puts "scan flops on no chain: $missing of [llength $scan_flops]"

  # Every core flop is a scan flop, and no synchronizer flop is one
  foreach inst $plain_flops {
    if {![regexp $synchronizer [$inst getName]]} {
      fail "[$inst getName] ([[$inst getMaster] getName]) is not a scan flop"
    }
  }
  foreach inst $scan_flops {
    if {[regexp $synchronizer [$inst getName]]} {
      fail "synchronizer flop [$inst getName] is on a chain"
    }
  }

  set enable_sources [dict create]
  set off_enable 0
  foreach inst $scan_flops {
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL"} {
      set source ""
    } elseif {[dict exists $enable_sources $net]} {
      set source [dict get $enable_sources $net]
    } else {
      set source [scan_source $net]
      dict set enable_sources $net $source
    }
    if {$source ne "scan_en"} {
      if {[incr off_enable] <= 5} {
        fail "[$inst getName]/SE comes from [expr {$source eq "" ? "nothing" : $source}], not scan_en"
      }
    }
  }
  puts "scan flops with SE off scan_en: $off_enable"
}

if {[llength $failures]} {
  puts "Floorplan check failed: [llength $failures] problems"
  exit 1
}
puts "Floorplan check passed"
