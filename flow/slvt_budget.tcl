# SLVT share of the standard cells (at most 25% in the requirements), and the ECO stage's
# return of spare SLVT cells to RVT when a repair has gone over its budget.

# Counts of a database block: standard cells, SLVT among them, physical cells (taps,
# fillers, decaps, end caps; not counted), clock-tree cells and SLVT among those.
proc slvt_count {block} {
  set cells 0
  set slvt 0
  set physical 0
  set tree_cells 0
  set tree_slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
      if {[string match CORE_* [$master getType]] || [$master getType] eq "ENDCAP"} {
        incr physical
      }
      continue
    }
    set name [$master getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      incr physical
      continue
    }
    incr cells
    set in_tree [expr {[string match clock_* [$inst getName]] || [string match ICG* $name]}]
    incr tree_cells $in_tree
    if {[string match *_ASAP7_75t_SL $name]} {
      incr slvt
      incr tree_slvt $in_tree
    }
  }
  return [list $cells $slvt $physical $tree_cells $tree_slvt]
}

# True when a clock reaches any pin of a cell as a clock (the mux, the clock-output
# buffers and every other cell of the tree, whatever its name)
proc on_clock_network {cell} {
  foreach pin [get_pins -quiet -of_objects $cell] {
    if {[llength [get_property $pin clocks]]} {
      return 1
    }
  }
  return 0
}

# Worst slew in ps at any pin of the nets that a cell drives, at any corner
proc output_net_slew {cell} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    foreach net [get_nets -quiet -of_objects $pin] {
      foreach net_pin [get_pins -quiet -of_objects $net] {
        foreach property {slew_max_rise slew_max_fall} {
          set slew [get_property $net_pin $property]
          if {[string is double -strict $slew] && $slew > $worst} {
            set worst $slew
          }
        }
      }
    }
  }
  return $worst
}

# The resizer's Vt swaps take the fastest Vt and know no budget. When the share is over
# budget_pct, SLVT cells off the clock network go back to their RVT twin (same footprint, so
# they keep their place and wires), those with the most setup slack first and none with
# less than min_slack_ps at its output at any corner and none on a net whose slew is
# over max_slew_ps at any pin, until the share is within budget.
# Returns the number of cells changed; prints the share before and after.
proc slvt_recover {budget_pct min_slack_ps max_slew_ps} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  lassign [slvt_count $block] cells slvt
  set allowed [expr {int(floor($budget_pct * $cells / 100.0))}]
  set excess [expr {$slvt - $allowed}]
  puts [format "eco slvt share %.2f%% (%d of %d cells), budget %.1f%%" \
    [expr {100.0 * $slvt / $cells}] $slvt $cells $budget_pct]
  if {$excess <= 0} {
    return 0
  }
  set candidates {}
  set clock_cells 0
  foreach cell [get_cells -hierarchical -filter "ref_name =~ *_ASAP7_75t_SL"] {
    set name [get_property $cell ref_name]
    if {[regexp {^(TAPCELL|FILLER|DECAP|ICG)} $name] || [string match clock_* [get_full_name $cell]]} {
      continue
    }
    set twin_name [regsub {_SL$} $name {_R}]
    set twin [lindex [get_lib_cells -quiet $twin_name] 0]
    if {$twin eq "" || [$db findMaster $twin_name] eq "NULL"} {
      continue
    }
    if {[on_clock_network $cell]} {
      incr clock_cells
      continue
    }
    set slack 1e30
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
      set pin_slack [get_property $pin slack_max]
      if {[string is double -strict $pin_slack] && $pin_slack < $slack} {
        set slack $pin_slack
      }
    }
    if {$slack >= $min_slack_ps} {
      lappend candidates [list $slack $cell $twin]
    }
  }
  set changed 0
  set slow_nets 0
  foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    if {$changed >= $excess} {
      break
    }
    lassign $candidate slack cell twin
    if {[output_net_slew $cell] > $max_slew_ps} {
      incr slow_nets
      continue
    }
    replace_cell $cell $twin
    incr changed
  }
  lassign [slvt_count $block] cells slvt
  puts [format "eco slvt %d cells back to RVT (%d candidates with at least %.0f ps off the clock network, %d cells on it left, %d passed over for a slew over %.0f ps on their net), share %.2f%% (%d of %d cells)" \
    $changed [llength $candidates] $min_slack_ps $clock_cells $slow_nets $max_slew_ps [expr {100.0 * $slvt / $cells}] $slvt $cells]
  return $changed
}
