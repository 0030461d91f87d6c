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
  {tone_*} west
  {out_*} east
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
proc next_stage {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && $pin eq "SI"} {
      return [list flop [[$inst findITerm QN] getNet]]
    }
    if {[regexp {^(BUF|INV|HB)} $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal]} {
          return [list buffer [$out getNet]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return [list port [$bterm getName]]
    }
  }
  return {}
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
  set first [next_stage $net]
  while {[lindex $first 0] eq "buffer"} {
    set first [next_stage [lindex $first 1]]
  }
  if {[lindex $first 0] ne "flop"} continue
  incr stitched
  set flops 0
  set end ""
  while {$end eq "" && $flops <= 100000} {
    lassign [next_stage $net] kind next
    switch $kind {
      flop { incr flops; set net $next }
      buffer { set net $next }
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

if {[llength $failures]} {
  puts "Floorplan check failed: [llength $failures] problems"
  exit 1
}
puts "Floorplan check passed"
