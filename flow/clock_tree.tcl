# Clock tree placed by script; the tree builder gets nothing to build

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

# Wire model
# The clock nets above the leaves route on M6 and M7 at the default width and spacing.
# They extract at about 14 ohm/um and 0.13 fF/um on the trunk and the center's nets to the
# regions, and 15 to 20 ohm/um on the feeds and taps below, which are common to every tile.
set_wire_rc -clock -h_resistance 1.45e-2 -h_capacitance 0.135 \
  -v_resistance 1.45e-2 -v_capacitance 0.135

# Repeaters: BUFx16f, which is faster than BUFx24 into one span of wire. Star buffers,
# tile feeds and taps are BUFx12, whose input is half as large, so the buffers at a hub
# load the span before them less.
set buffer [$db findMaster BUFx16f_ASAP7_75t_SL]
set star_master [$db findMaster BUFx12_ASAP7_75t_SL]
set leaf_master [$db findMaster BUFx12f_ASAP7_75t_SL]
set gate_master [$db findMaster ICGx8DC_ASAP7_75t_SL]
set enable_master [$db findMaster BUFx4f_ASAP7_75t_L]
set enable_upper_master [$db findMaster BUFx12f_ASAP7_75t_SL]

# Macro outlines with their halo, where no clock cell can stand. The rows stop 2 um from
# an SRAM (MACRO_ROWS_HALO_X, which this stage no longer sees).
set ::clock_blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  if {[[$inst getMaster] getName] eq "bbpll"} {
    set halo [expr {$::env(PLL_HALO_UM) + 1.0}]
  } else {
    set halo 3.0
  }
  set box [$inst getBBox]
  lappend ::clock_blocked [list \
    [expr {[$box xMin] / double($dbu) - $halo}] [expr {[$box yMin] / double($dbu) - $halo}] \
    [expr {[$box xMax] / double($dbu) + $halo}] [expr {[$box yMax] / double($dbu) + $halo}]]
}
set ::clock_core [list $core_x0 $core_y0 $core_x1 $core_y1]

proc clock_blocker {x y} {
  foreach box $::clock_blocked {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return $box
    }
  }
  return {}
}

# A point inside a macro moves to the nearest free side of the macros in its way.
proc clock_free_point {x y} {
  lassign $::clock_core core_x0 core_y0 core_x1 core_y1
  set best [list $x $y]
  set best_distance 1e30
  foreach {dx dy} {-1 0 1 0 0 -1 0 1} {
    set free_x $x
    set free_y $y
    while {[set box [clock_blocker $free_x $free_y]] ne {}} {
      lassign $box x0 y0 x1 y1
      if {$dx < 0} { set free_x [expr {$x0 - 0.01}] }
      if {$dx > 0} { set free_x [expr {$x1 + 0.01}] }
      if {$dy < 0} { set free_y [expr {$y0 - 0.01}] }
      if {$dy > 0} { set free_y [expr {$y1 + 0.01}] }
    }
    set inside [expr {$free_x > $core_x0 && $free_x < $core_x1 && $free_y > $core_y0 && $free_y < $core_y1}]
    set distance [expr {abs($free_x - $x) + abs($free_y - $y)}]
    if {$inside && $distance < $best_distance} {
      set best [list $free_x $free_y]
      set best_distance $distance
    }
  }
  return $best
}

proc clock_place {inst x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [clock_free_point $x $y] x y
  set master [$inst getMaster]
  $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2)}] \
    [expr {round($y * $dbu - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}

# Points for count cells of one net at a hub: two columns, two rows apart, around the
# hub's nearest free point. The hub's own wire joins their inputs, and spread over the
# power strap gaps it added up to 40 um to each star net.
proc clock_hub_points {x y count} {
  lassign [clock_free_point $x $y] x y
  set points {}
  for {set index 0} {$index < $count} {incr index} {
    set column [expr {$index % 2 ? 1.6 : -1.6}]
    set row [expr {($index / 2 - ($count - 1) / 4.0) * 0.54}]
    lappend points [clock_free_point [expr {$x + $column}] [expr {$y + $row}]]
  }
  return $points
}

proc clock_cell {name master x y input_net {type CLOCK}} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  clock_place $inst $x $y
  set output_net [odb::dbNet_create $block ${name}_out]
  $output_net setSigType $type
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output_net
  return $output_net
}

proc clock_center {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc clock_centroid {points} {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

# Items end in their x and y. Split at the median of the longer side until a part holds
# at most limit items within span um of half perimeter.
proc clock_bisect {items limit {span 1e9}} {
  set xs [lmap item $items {lindex $item end-1}]
  set ys [lmap item $items {lindex $item end}]
  set extent [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] <= $limit && ($extent <= $span || [llength $items] == 1)} {
    return [list $items]
  }
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$wide ? "end-1" : "end"}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [clock_bisect [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
    [clock_bisect [lrange $sorted $half end] $limit $span]]
}

proc clock_halves {region axis} {
  lassign $region x0 y0 x1 y1
  if {$axis eq "x"} {
    set xm [expr {($x0 + $x1) / 2.0}]
    return [list [list $x0 $y0 $xm $y1] [list $xm $y0 $x1 $y1]]
  }
  set ym [expr {($y0 + $y1) / 2.0}]
  return [list [list $x0 $y0 $x1 $ym] [list $x0 $ym $x1 $y1]]
}

# The first group of a gate keeps the RTL instance and its net; later groups get copies
# on the same enable and test enable.
proc clock_gate_copy {gate_name suffix input_net x y} {
  set block [ord::get_db_block]
  set gate [$block findInst $gate_name]
  if {![info exists ::clock_gate_used($gate_name)]} {
    set ::clock_gate_used($gate_name) 1
    set copy $gate
    set output_net [[$gate findITerm GCLK] getNet]
  } else {
    set copy [odb::dbInst_create $block [$gate getMaster] ${gate_name}_$suffix]
    set output_net [odb::dbNet_create $block ${gate_name}_${suffix}_out]
    $output_net setSigType CLOCK
    [$copy findITerm ENA] connect [[$gate findITerm ENA] getNet]
    [$copy findITerm SE] connect [[$gate findITerm SE] getNet]
    [$copy findITerm GCLK] connect $output_net
  }
  $copy swapMaster $::clock_gate_master
  [$copy findITerm CLK] connect $input_net
  clock_place $copy $x $y
  return $output_net
}
set ::clock_gate_master $gate_master

# Sinks of the mux output, before anything moves
set source_net [$block findNet clk_bb]
set flops {}
set srams {}
set gates {}
set outputs {}
foreach iterm [$source_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  set inst [$iterm getInst]
  if {[$inst getName] in {u_fft_clock/u_cell u_dec_clock/u_cell}} {
    lappend outputs $inst
  } elseif {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend srams $iterm
  } elseif {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  } else {
    lappend flops $iterm
  }
}
foreach iterm [concat $flops $srams] {
  $iterm disconnect
}
foreach gate $gates {
  [$gate findITerm CLK] disconnect
}

# Clock mux just above the PLL's halo
set mux [$block findInst u_clock_mux/u_select]
set pll_box [[$block findInst u_pll] getBBox]
set mux_x [expr {[$pll_box xMin] / double($dbu) + 3.0}]
set mux_y [expr {[$pll_box yMax] / double($dbu) + $::env(PLL_HALO_UM) + 1.0}]
clock_place $mux $mux_x $mux_y

# The mux's select inputs come from scan_mode over the whole die, and OpenSTA carries the
# slew of those static pins into the clock at the mux output (260 ps at SS). A buffer
# beside the mux on each select input keeps them sharp.
set index 0
foreach term {A2 B2} {
  set iterm [$mux findITerm $term]
  set input_net [$iterm getNet]
  set inst [odb::dbInst_create $block [$db findMaster BUFx4f_ASAP7_75t_SL] clock_mux_input_$index]
  clock_place $inst [expr {$mux_x - 1.0}] [expr {$mux_y + 1.5 * $index}]
  set output_net [odb::dbNet_create $block clock_mux_input_${index}_out]
  $iterm disconnect
  $iterm connect $output_net
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output_net
  incr index
}

# The scan clock's port buffer stands in the north-west corner, about 190 um above the
# mux. Its line gets a buffer every 70 um at most, the last one beside the mux. With BUFx4f
# there, the line reached 96 ps of slew at SS on the estimate, against the 100 ps limit.
set iterm [$mux findITerm B1]
set net [$iterm getNet]
set driver [$net getFirstOutput]
set top_y $mux_y
if {$driver ne "NULL"} {
  set top_y [expr {[lindex [[$driver getInst] getLocation] 1] / double($dbu)}]
}
set count [expr {max(1, int(ceil(abs($top_y - $mux_y) / 70.0)))}]
$iterm disconnect
for {set index [expr {$count - 1}]} {$index >= 0} {incr index -1} {
  set y [expr {$mux_y + 3.0 + $index * ($top_y - $mux_y) / $count}]
  set net [clock_cell clock_scan_line_$index [$db findMaster BUFx12f_ASAP7_75t_SL] \
    [expr {$mux_x - 1.0}] $y $net]
}
$iterm connect $net

# Repeaters along an L-shaped path, first along y, then along x, no more than step um
# apart. The first stands at the start, unless first is 1 and the input's driver takes the
# first span. Returns the last repeater's output net.
proc clock_line {prefix master from to input_net step {first 0} {type CLOCK}} {
  lassign $from x0 y0
  lassign $to x1 y1
  set rise [expr {abs($y1 - $y0)}]
  set length [expr {$rise + abs($x1 - $x0)}]
  set count [expr {max(1, int(ceil($length / $step)))}]
  set net $input_net
  for {set index $first} {$index < $count} {incr index} {
    set along [expr {$index * $length / $count}]
    if {$along <= $rise} {
      set point [list $x0 [expr {$y0 + ($y1 >= $y0 ? 1 : -1) * $along}]]
    } else {
      set point [list [expr {$x0 + ($x1 >= $x0 ? 1 : -1) * ($along - $rise)}] $y1]
    }
    set net [clock_cell ${prefix}_$index $master {*}[lindex [clock_hub_points {*}$point 1] 0] $net \
      $type]
  }
  return $net
}

# Trunk: north from the mux, then east along the middle of the die to the center, a
# repeater every 115 um at most. A stage that drove 178 um into eight loads took 100 ps
# and left 174 ps of slew at SS (run fifth-route).
set net [clock_line clock_trunk $buffer [list [expr {$mux_x + 1.5}] $mux_y] \
  [list $center_x $center_y] $source_net 115.0]

# Stars: the core splits in x, y, x, y and x into 32 tiles. At the center one buffer for
# each half, at each half's center one for each of its four regions, and at each region's
# center one for each of its four tiles, so no star wire is longer than about 120 um and
# every tile's feed has the same length of wire.
set axes {x y x y x}
set stops {0 1 3 5}
set current [list [list [list $core_x0 $core_y0 $core_x1 $core_y1] $net]]
for {set stop 0} {$stop < [llength $stops] - 1} {incr stop} {
  set level [lindex $stops $stop]
  set depth [expr {[lindex $stops [expr {$stop + 1}]] - $level}]
  set next {}
  set index 0
  foreach entry $current {
    lassign $entry region input_net
    lassign $region x0 y0 x1 y1
    set regions [list $region]
    foreach axis [lrange $axes $level [expr {$level + $depth - 1}]] {
      set regions [concat {*}[lmap part $regions {clock_halves $part $axis}]]
    }
    set points [clock_hub_points [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}] \
      [llength $regions]]
    foreach part $regions point $points {
      set master $star_master
      set output_net [clock_cell clock_star${level}_$index $master {*}$point $input_net]
      lappend next [list $part $output_net]
      incr index
    }
  }
  set current $next
}
set ::clock_tiles $current

proc clock_tile_of {x y} {
  set index 0
  foreach tile $::clock_tiles {
    lassign [lindex $tile 0] x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return $index
    }
    incr index
  }
  return 0
}

# Registers that capture from an input port within three cells: the chain heads behind
# scan_in and the tone and ready registers. They hold from ports timed at the mean arrival,
# and behind a late gate copy the chain heads missed hold by up to 98 ps (run fifth-route).
proc clock_port_registers {patterns} {
  set block [ord::get_db_block]
  set found [dict create]
  set front {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend front [$bterm getNet]
        break
      }
    }
  }
  for {set depth 0} {$depth < 3 && [llength $front]} {incr depth} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master findMTerm CLK] ne "NULL" && ![string match ICG* [$master getName]]} {
          if {[[$iterm getMTerm] getName] in {D SI}} {
            dict set found [$inst getName] 1
          }
        } elseif {[$master getType] ne "BLOCK"} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set front $next
  }
  return $found
}
set early [clock_port_registers {scan_in* tone_* out_ready}]

# Registers by tile and domain: free, or the gate they sit behind; the port registers
# apart
set groups [dict create]
foreach iterm $flops {
  lassign [clock_center $iterm] x y
  set kind [expr {[dict exists $early [[$iterm getInst] getName]] ? "early" : "late"}]
  dict lappend groups "[clock_tile_of $x $y] free $kind" [list $iterm $x $y]
}
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [clock_center $iterm] x y
    set kind [expr {[dict exists $early [[$iterm getInst] getName]] ? "early" : "late"}]
    dict lappend groups "[clock_tile_of $x $y] [$gate getName] $kind" [list $iterm $x $y]
    $iterm disconnect
  }
}

# Leaf clusters of at most 32 registers within 30 um. A gated cluster gets a gate copy of
# its own that drives its registers, so no gated register sits behind two stages below the
# tap; a gate copy with 115 ps of output slew and the leaf behind it took 160 ps at SS
# (run fifth-route).
set tile_clusters [dict create]
dict for {key items} $groups {
  lassign $key tile domain kind
  foreach cluster [clock_bisect $items 32 30.0] {
    set pins [lmap item $cluster {lindex $item 0}]
    set points [lmap item $cluster {lrange $item 1 2}]
    dict lappend tile_clusters $tile [list $domain $kind $pins {*}[clock_centroid $points]]
  }
}

proc clock_leaf {name domain input_net x y} {
  if {$domain eq "free"} {
    return [clock_cell $name $::clock_leaf_master $x $y $input_net]
  }
  return [clock_gate_copy $domain [string map {clock_ {}} $name] $input_net $x $y]
}
set ::clock_leaf_master $leaf_master

# A tap drives at most eight leaves and 24 fF of their clock pins. A gate copy's clock pin
# (ICGx8DC, 5.9 fF) loads the tap like two and a half leaf buffers (2.3 fF). Bounded by
# count alone, taps of seven or eight gate copies (up to 47.5 fF of pins) in the weight
# unit, the egress and the lanes were among the latest groups, and the register spread
# was 30.4 ps at SS on the placement estimate against 22.8 ps with this bound (run
# thirteenth-route's placement).
set ::clock_leaf_pin_load [dict create free 2.3 gated 5.9]
set ::clock_tap_load 24.0
proc clock_tap_parts {clusters} {
  set load 0.0
  foreach cluster $clusters {
    set domain [expr {[lindex $cluster 0] eq "free" ? "free" : "gated"}]
    set load [expr {$load + [dict get $::clock_leaf_pin_load $domain]}]
  }
  if {[llength $clusters] == 1 || ([llength $clusters] <= 8 && $load <= $::clock_tap_load)} {
    return [list $clusters]
  }
  set parts {}
  foreach half [clock_bisect $clusters [expr {([llength $clusters] + 1) / 2}]] {
    lappend parts {*}[clock_tap_parts $half]
  }
  return $parts
}

# Taps at the middle of their leaves. The port registers' leaves take the fastest size
# later; one a whole stage ahead put them 60 ps before the mean, past the 80 ps skew.
set tap_index 0
set leaf_index 0
set early_index 0
set ::clock_early_leaves {}
dict for {tile clusters} $tile_clusters {
  lassign [lindex $::clock_tiles $tile] region feed
  set taps {}
  foreach part [clock_tap_parts $clusters] {
    lappend taps [list $part {*}[clock_centroid [lmap cluster $part {lrange $cluster end-1 end}]]]
  }

  # A feed drives six taps at most. A dense tile's feed with 17 loads over 109 um had
  # 182 ps of slew at its far end on the placement estimate; further feeds stand beside the
  # first one at the region's center. Six keeps the number of feeds at each region hub
  # about where it was before the taps were bounded by load.
  set feed_inst [[$feed getFirstOutput] getInst]
  set feed_input [[$feed_inst findITerm A] getNet]
  lassign [clock_center [$feed_inst findITerm A]] feed_x feed_y
  set group_index 0
  foreach group [clock_bisect $taps 6] {
    set group_feed $feed
    if {$group_index > 0} {
      set group_feed [clock_cell [$feed_inst getName]_$group_index [$feed_inst getMaster] \
        $feed_x [expr {$feed_y + 0.54 * $group_index}] $feed_input]
    }
    incr group_index
    foreach tap $group {
      lassign $tap part tap_x tap_y
      set tap_net [clock_cell clock_tap_$tap_index $star_master $tap_x $tap_y $group_feed]
      incr tap_index
      foreach cluster $part {
        lassign $cluster domain kind pins x y
        if {$kind eq "early"} {
          set leaf_net [clock_leaf clock_early_$early_index $domain $tap_net $x $y]
          lappend ::clock_early_leaves [[[$leaf_net getFirstOutput] getInst] getName]
          incr early_index
        } else {
          set leaf_net [clock_leaf clock_leaf_$leaf_index $domain $tap_net $x $y]
          incr leaf_index
        }
        foreach pin $pins {
          $pin connect $leaf_net
        }
      }
    }
  }
}

# SRAM clock pins: a driver beside each pin, one stage ahead of the registers' leaves.
# The drivers of a tile hang on a copy of its feed buffer. On the feed itself they were
# loads beyond its four taps, and the route to one tap ran through their branch: 112.4 ps
# of slew at clock_tap_191/A at SS (run sixth-route).
set sram_index 0
set sram_feeds [dict create]
foreach iterm $srams {
  lassign [clock_center $iterm] x y
  set tile [clock_tile_of $x $y]
  if {![dict exists $sram_feeds $tile]} {
    set feed_driver [[lindex [lindex $::clock_tiles $tile] 1] getFirstOutput]
    set feed_inst [$feed_driver getInst]
    lassign [clock_center [$feed_inst findITerm A]] feed_x feed_y
    dict set sram_feeds $tile [clock_cell [$feed_inst getName]_sram [$feed_inst getMaster] \
      $feed_x [expr {$feed_y + 0.54}] [[$feed_inst findITerm A] getNet]]
  }
  lassign [$iterm getAvgXY] found pin_x pin_y
  $iterm connect [clock_cell clock_sram_$sram_index $buffer [expr {$pin_x / double($dbu)}] \
    [expr {$pin_y / double($dbu)}] [dict get $sram_feeds $tile]]
  incr sram_index
}

# A region star drives its own span to at most four buffer inputs at the region hub, and
# copies beside it take the rest. The feed copies of dense tiles put up to 13 loads on one
# hub, and a region star and a single copy left 103.4 ps of slew at clock_star3_21/A at SS
# after routing (run twelfth-route). A copy costs its parent one buffer input, against a
# span of about 120 um for each load it takes.
proc clock_split_star {inst limit} {
  set output_net [[$inst findITerm Y] getNet]
  set loads [lmap iterm [$output_net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
  set loads [lsort -command clock_iterm_order $loads]
  set count [expr {int(ceil([llength $loads] / double($limit)))}]
  if {$count <= 1} {
    return 0
  }
  lassign [clock_center [$inst findITerm A]] x y
  set share [expr {int(ceil([llength $loads] / double($count)))}]
  for {set index 1} {$index < $count} {incr index} {
    set suffix [expr {$index == 1 ? "_copy" : "_copy$index"}]
    set copy_net [clock_cell [$inst getName]$suffix [$inst getMaster] $x \
      [expr {$y + 0.54 * $index}] [[$inst findITerm A] getNet]]
    foreach iterm [lrange $loads [expr {$index * $share}] [expr {($index + 1) * $share - 1}]] {
      $iterm disconnect
      $iterm connect $copy_net
    }
  }
  return [expr {$count - 1}]
}
proc clock_iterm_order {a b} {
  return [string compare [[$a getInst] getName] [[$b getInst] getName]]
}

# Region stars first, then the half stars that drive them and their copies. A half star
# takes six, since every buffer more at the center hub slows the trunk for the whole tree.
set star_copies 0
foreach inst [$block getInsts] {
  if {[string match clock_star1_* [$inst getName]]} {
    incr star_copies [clock_split_star $inst 4]
  }
}
set half_copies 0
foreach inst [$block getInsts] {
  if {[regexp {^clock_star0_\d+$} [$inst getName]]} {
    incr half_copies [clock_split_star $inst 6]
  }
}
puts "Clock tree: $star_copies region star copies, $half_copies half star copies"

# Clock outputs: the wrapper's buffer beside the mux drives the first span, then a
# repeater every 110 um at most up to the port's buffer at the edge. The wrappers hang on
# the first trunk buffer's output, since the mux (AO22x2) took 12 ps more with them as its
# loads on the placement estimate.
set trunk_start [$block findNet clock_trunk_0_out]
set output_index 0
foreach inst $outputs {
  [$inst findITerm A] disconnect
  [$inst findITerm A] connect $trunk_start
  clock_place $inst [expr {$mux_x + 4.0}] [expr {$mux_y + 1.5 * $output_index}]
  set name [lindex [split [$inst getName] /] 0]
  set port_net [[$inst findITerm Y] getNet]
  set load ""
  foreach iterm [$port_net getITerms] {
    if {![$iterm isOutputSignal]} {
      set load $iterm
    }
  }
  [$inst findITerm Y] disconnect
  if {$load eq ""} {
    set bterm [lindex [$port_net getBTerms] 0]
    lassign [$bterm getFirstPinLocation] found x y
    set port_buffer [odb::dbInst_create $block $buffer clock_${name}_port]
    clock_place $port_buffer [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
    [$port_buffer findITerm Y] connect $port_net
    set load [$port_buffer findITerm A]
  } else {
    # The flow's port buffer (BUFx2 in LVT) added about 60 ps to L and left 66 ps of
    # slew at the port.
    $load disconnect
    odb::dbNet_destroy $port_net
    [$load getInst] swapMaster $buffer
  }
  lassign [clock_center $load] x y
  set line_net [odb::dbNet_create $block clock_${name}_line]
  $line_net setSigType CLOCK
  [$inst findITerm Y] connect $line_net
  $load connect [clock_line clock_${name} $buffer [list [expr {$mux_x + 3.0}] $mux_y] \
    [list $x $y] $line_net 110.0 1]
  incr output_index
}

# Feeds of tiles without sinks
foreach tile $::clock_tiles {
  set feed [lindex $tile 1]
  if {[llength [$feed getITerms]] == 1} {
    odb::dbInst_destroy [[$feed getFirstOutput] getInst]
    odb::dbNet_destroy $feed
  }
}

# Enable fanout of the gate copies: buffers over groups of at most eight loads
proc clock_enable_tree {net master upper_master prefix} {
  set block [ord::get_db_block]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lappend loads [list $iterm {*}[clock_center $iterm]]
  }
  set count 0
  set level_master $master
  while {[llength $loads] > 8} {
    set next {}
    foreach group [clock_bisect $loads 8] {
      lassign [clock_centroid [lmap load $group {lrange $load end-1 end}]] x y
      set inst [odb::dbInst_create $block $level_master ${prefix}_$count]
      clock_place $inst $x $y
      set output_net [odb::dbNet_create $block ${prefix}_${count}_out]
      foreach load $group {
        [lindex $load 0] disconnect
        [lindex $load 0] connect $output_net
      }
      [$inst findITerm Y] connect $output_net
      lappend next [list [$inst findITerm A] $x $y]
      incr count
    }
    foreach load $next {
      [lindex $load 0] connect $net
    }
    set loads $next
    set level_master $upper_master
  }

  # The top buffers stood up to 484 um from the root's driver on one wire, with 0.95 ns of
  # slew at their inputs at SS (run sixth-route). Where one is over 60 um away, a buffer
  # beside the driver takes the loads, and each far one gets a line of repeaters from it.
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set root [clock_center $driver]
  } else {
    lassign [[lindex [$net getBTerms] 0] getFirstPinLocation] found root_x root_y
    set dbu [$block getDbUnitsPerMicron]
    set root [list [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}]]
  }
  set far 0
  foreach load $loads {
    lassign $load iterm x y
    if {abs($x - [lindex $root 0]) + abs($y - [lindex $root 1]) > 60.0} {
      incr far
    }
  }
  if {$far == 0} {
    return $count
  }
  foreach load $loads {
    [lindex $load 0] disconnect
  }
  set root_net [clock_cell ${prefix}_root $upper_master {*}$root $net SIGNAL]
  incr count
  set line 0
  foreach load $loads {
    lassign $load iterm x y
    set length [expr {abs($x - [lindex $root 0]) + abs($y - [lindex $root 1])}]
    if {$length <= 60.0} {
      $iterm connect $root_net
      continue
    }
    $iterm connect [clock_line ${prefix}_line_$line $upper_master $root [list $x $y] $root_net \
      100.0 1 SIGNAL]
    incr count [expr {max(1, int(ceil($length / 100.0))) - 1}]
    incr line
  }
  return $count
}
set enable_buffers 0
foreach gate $gates {
  set enable_net [[$gate findITerm ENA] getNet]
  incr enable_buffers [clock_enable_tree $enable_net $enable_master $enable_upper_master \
    [$gate getName]_enable]
}

# Test enables of the gates. They are the scan_mode port's own net, which port buffering
# skips because the constraints hold it constant; with the gate copies it carried 116
# loads at 5.2 ns of slew (run fifth-route).
set test_nets [dict create]
foreach gate $gates {
  set test_net [[$gate findITerm SE] getNet]
  if {$test_net ne "NULL" && ![dict exists $test_nets [$test_net getName]]} {
    dict set test_nets [$test_net getName] 1
    incr enable_buffers [clock_enable_tree $test_net $enable_master $enable_upper_master \
      [$gate getName]_test]
  }
}

puts "Clock tree: $tap_index taps, $leaf_index leaves, $early_index port-register leaves,\
  $sram_index SRAM drivers, [llength $outputs] clock outputs and $enable_buffers enable buffers"

set_propagated_clock [all_clocks]

# The tree is complete, but ORFS always calls the tree builder. It gets the reference
# clock's net, whose only sink is the PLL, so it builds nothing and touches no net of the
# tree above.
set ::env(CTS_ARGS) [list -clk_nets ref_clk]
