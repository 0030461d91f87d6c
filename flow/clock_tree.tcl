# Clock trunk and H-tree, built before the tree builder takes the leaves
#
# The mux output runs through a trunk of placed SLVT buffers to a root in the center
# region, then through three levels of an H-tree to eight taps. Every register and clock
# gate moves to its nearest tap, and the tree builder then builds only the leaves under
# the taps and under the four gated nets (CTS_ARGS). The SRAM clock pins leave the clock
# here and join their nearest tap after the leaves are built (clock_tree_post.tcl), so
# they run ahead of the registers by about one leaf tree.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set center_x [expr {($core_x0 + $core_x1) / 2.0}]
set center_y [expr {($core_y0 + $core_y1) / 2.0}]
set quarter_x [expr {($core_x1 - $core_x0) / 4.0}]
set quarter_y [expr {($core_y1 - $core_y0) / 4.0}]

# Clock wires are estimated on M5, as they will be routed, not at the platform's
# average of the lower layers.
set_wire_rc -clock -layer M5

set trunk_master [$db findMaster BUFx24_ASAP7_75t_SL]
set tree_master [$db findMaster BUFx12f_ASAP7_75t_SL]

# Macro outlines with their halo, where no buffer can stand
set ::clock_blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set box [$inst getBBox]
  lappend ::clock_blocked [list \
    [expr {[$box xMin] / double($dbu) - 3.0}] [expr {[$box yMin] / double($dbu) - 3.0}] \
    [expr {[$box xMax] / double($dbu) + 3.0}] [expr {[$box yMax] / double($dbu) + 3.0}]]
}

# A point inside a macro moves sideways to the nearer side of the macros in its way.
proc clock_blocker {x y} {
  foreach box $::clock_blocked {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return $box
    }
  }
  return {}
}

proc clock_free_point {x y} {
  set candidates {}
  foreach direction {-1 1} {
    set free_x $x
    while {[set box [clock_blocker $free_x $y]] ne {}} {
      set free_x [expr {$direction < 0 ? [lindex $box 0] - 0.01 : [lindex $box 2] + 0.01}]
    }
    lappend candidates [list [expr {abs($free_x - $x)}] $free_x]
  }
  set best [lindex [lsort -real -index 0 $candidates] 0]
  return [list [lindex $best 1] $y]
}

proc clock_buffer {name master x y input_net} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [clock_free_point $x $y] x y
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  set output_net [odb::dbNet_create $block ${name}_out]
  $output_net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output_net
  puts [format "Clock buffer %-18s %-22s %8.2f %8.2f" $name [$master getName] $x $y]
  return $output_net
}

# Sinks of the mux output, before anything moves
set source_net [$block findNet clk_bb]
set sinks {}
set ::clock_sram_pins {}
foreach iterm [$source_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  set inst [$iterm getInst]
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend ::clock_sram_pins $iterm
  } else {
    lappend sinks $iterm
  }
}
foreach iterm [concat $sinks $::clock_sram_pins] {
  $iterm disconnect
}

# The mux stands just above the PLL's halo, where the trunk starts.
set mux [$block findInst u_clock_mux/u_select]
set pll_box [[$block findInst u_pll] getBBox]
$mux setLocation [expr {[$pll_box xMin] + 2 * $dbu}] [expr {[$pll_box yMax] + 5 * $dbu}]
$mux setPlacementStatus PLACED

# Trunk: north from the mux in the west region, then east through the middle gap of the
# buffer array to the root.
lassign [$mux getLocation] mux_x mux_y
set mux_x [expr {$mux_x / double($dbu)}]
set mux_y [expr {$mux_y / double($dbu)}]
# The early tree's five stages took 180 ps, almost all of it in the buffers, so the trunk
# has three stronger ones.
set trunk_points [list \
  [list $mux_x $center_y] \
  [list [expr {($mux_x + $center_x) / 2.0}] $center_y]]
set net $source_net
set index 0
foreach point $trunk_points {
  set net [clock_buffer clock_trunk_$index $trunk_master {*}$point $net]
  incr index
}
set root_net [clock_buffer clock_root $trunk_master $center_x $center_y $net]

# H-tree: east and west, then north and south, then east and west again
set taps {}
foreach side_x {-1 1} {
  set x1 [expr {$center_x + $side_x * $quarter_x}]
  set net1 [clock_buffer clock_h1_[expr {($side_x + 1) / 2}] $tree_master $x1 $center_y $root_net]
  foreach side_y {-1 1} {
    set y2 [expr {$center_y + $side_y * $quarter_y}]
    set name2 clock_h2_[expr {($side_x + 1) / 2}][expr {($side_y + 1) / 2}]
    set net2 [clock_buffer $name2 $tree_master $x1 $y2 $net1]
    foreach side_tap {-1 1} {
      set x3 [expr {$x1 + $side_tap * $quarter_x / 2.0}]
      set tap_name clock_tap_[llength $taps]
      set tap_net [clock_buffer $tap_name $tree_master $x3 $y2 $net2]
      lappend taps [list $tap_net $x3 $y2 $net2]
    }
  }
}

proc clock_nearest_tap {taps x y} {
  set best {}
  set best_distance 1e30
  foreach tap $taps {
    lassign $tap net tap_x tap_y
    set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

proc clock_nearest_index {taps x y} {
  set best 0
  set best_distance 1e30
  set index 0
  foreach tap $taps {
    lassign $tap net tap_x tap_y
    set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

proc clock_center {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Registers to their nearest tap
set ::clock_taps $taps
set gates {}
foreach iterm $sinks {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
    continue
  }
  $iterm connect [clock_nearest_tap $taps {*}[clock_center $inst]]
}

# Clock gates: one copy for each tap that has registers of the gate, fed from the
# tap's input beside the tap buffer, so that no gated tree is deeper than one leaf tree.
# The early tree had each gate at the bottom of a leaf tree and 6,909 registers under
# the weight unit's gate, 120 to 150 ps deeper than the ungated registers.
set gated_nets {}
foreach gate $gates {
  set gate_name [$gate getName]
  set gated_net [[$gate findITerm GCLK] getNet]
  set groups [dict create]
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set index [clock_nearest_index $taps {*}[clock_center [$iterm getInst]]]
    dict lappend groups $index $iterm
  }
  set enable_net [[$gate findITerm ENA] getNet]
  set test_net [[$gate findITerm SE] getNet]
  set first 1
  foreach index [lsort -integer [dict keys $groups]] {
    lassign [lindex $taps $index] tap_net tap_x tap_y feed_net
    if {$first} {
      set copy $gate
      set copy_net $gated_net
      set first 0
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] ${gate_name}_tap$index]
      set copy_net [odb::dbNet_create $block [$gated_net getName]_tap$index]
      $copy_net setSigType CLOCK
      [$copy findITerm ENA] connect $enable_net
      [$copy findITerm SE] connect $test_net
      [$copy findITerm GCLK] connect $copy_net
      foreach iterm [dict get $groups $index] {
        $iterm disconnect
        $iterm connect $copy_net
      }
    }
    [$copy findITerm CLK] disconnect
    [$copy findITerm CLK] connect $feed_net
    lassign [clock_free_point [expr {$tap_x + 2.0}] [expr {$tap_y + 2.0}]] x y
    $copy setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $copy setPlacementStatus PLACED
    lappend gated_nets [$copy_net getName]
    puts "[$copy getName] on [$feed_net getName]: [llength [dict get $groups $index]] registers"
  }
}

foreach tap $taps {
  set net [lindex $tap 0]
  puts "[$net getName]: [expr {[llength [$net getITerms]] - 1}] sinks"
}
puts "Clock: [llength $sinks] sinks on eight taps, [llength $::clock_sram_pins] SRAM clock pins held back"

# The tree builder takes the tap nets and every gated net.
set tap_names [lmap tap $taps {[lindex $tap 0] getName}]
set ::env(CTS_ARGS) [list -clk_nets [concat $tap_names $gated_nets] \
  -sink_clustering_enable -repair_clock_nets \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}]
