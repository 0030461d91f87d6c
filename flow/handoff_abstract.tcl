# Abstract LEF and netlist of the block

set project [file normalize [file join [file dirname [info script]] ..]]
set odb [expr {[info exists ::env(ODB)] ? $::env(ODB)
  : "$project/build/flow/results/asap7/emporia_eq/base/6_final.odb"}]
set views [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : "$project/build/views"}]
set clock_ports [expr {[info exists ::env(CLOCK_PORTS)] ? $::env(CLOCK_PORTS)
  : {ref_clk scan_clk fft_clk dec_clk}}]

read_db $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x0 [$die xMin]
set die_y0 [$die yMin]
set die_x1 [$die xMax]
set die_y1 [$die yMax]
set signal_layers {M1 M2 M3 M4 M5 M6 M7}
set supply_layers {M8 M9}

proc microns {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

proc rect_line {box} {
  lassign $box x0 y0 x1 y1
  return "RECT [microns [expr {$x0 - $::die_x0}]] [microns [expr {$y0 - $::die_y0}]] [microns [expr {$x1 - $::die_x0}]] [microns [expr {$y1 - $::die_y0}]] ;"
}

# The outline less a set of rectangles, as rectangles: the x edges of the holes cut the
# outline into slabs, and each slab keeps the y ranges that no hole covers.
proc outline_less {holes} {
  set xs [list $::die_x0 $::die_x1]
  foreach hole $holes {
    lappend xs [lindex $hole 0] [lindex $hole 2]
  }
  set xs [lsort -integer -unique $xs]
  set rects {}
  foreach xa [lrange $xs 0 end-1] xb [lrange $xs 1 end] {
    set covered {}
    foreach hole $holes {
      lassign $hole x0 y0 x1 y1
      if {$x0 <= $xa && $x1 >= $xb} {
        lappend covered [list $y0 $y1]
      }
    }
    set y $::die_y0
    foreach span [lsort -integer -index 0 $covered] {
      lassign $span y0 y1
      if {$y0 > $y} {
        lappend rects [list $xa $y $xb $y0]
      }
      set y [expr {max($y, $y1)}]
    }
    if {$y < $::die_y1} {
      lappend rects [list $xa $y $xb $::die_y1]
    }
  }

  # Slabs side by side with the same span become one rectangle.
  set merged {}
  foreach rect [lsort -integer -index 1 [lsort -integer -index 3 [lsort -integer -index 0 $rects]]] {
    lassign $rect x0 y0 x1 y1
    if {[llength $merged]} {
      lassign [lindex $merged end] mx0 my0 mx1 my1
      if {$my0 == $y0 && $my1 == $y1 && $mx1 == $x0} {
        lset merged end [list $mx0 $my0 $x1 $my1]
        continue
      }
    }
    lappend merged $rect
  }
  return $merged
}

# Signal pins
set pins {}
set holes [dict create]
foreach layer $signal_layers {
  dict set holes $layer {}
}
set bterms [dict create]
foreach bterm [$block getBTerms] {
  dict set bterms [$bterm getName] $bterm
}
foreach name [lsort -dictionary [dict keys $bterms]] {
  set bterm [dict get $bterms $name]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni $signal_layers} {
        error "pin $name has a shape on $layer"
      }
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      lappend shapes [list $layer $rect]

      # The hole in the obstruction keeps a pitch of clearance around the pin.
      set clearance [[$box getTechLayer] getPitch]
      lassign $rect x0 y0 x1 y1
      dict lappend holes $layer [list [expr {max($x0 - $clearance, $die_x0)}] [expr {max($y0 - $clearance, $die_y0)}] \
        [expr {min($x1 + $clearance, $die_x1)}] [expr {min($y1 + $clearance, $die_y1)}]]
    }
  }
  if {![llength $shapes]} {
    error "pin $name has no shape"
  }
  set use [expr {$name in $clock_ports ? "CLOCK" : "SIGNAL"}]
  lappend pins [list $name [$bterm getIoType] $use $shapes]
}

# Supply pins: the M8 and M9 straps of each supply net
set supplies {}
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type ni {POWER GROUND}} continue
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {$layer in $supply_layers} {
        lappend shapes [list $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      }
    }
  }
  if {![llength $shapes]} {
    error "supply net [$net getName] has no shape on $supply_layers"
  }
  lappend supplies [list [$net getName] $type [lsort -unique $shapes]]
}

# LEF
set lef_file $views/emporia_eq.lef
set stream [open $lef_file w]
puts $stream "VERSION 5.8 ;"
puts $stream "BUSBITCHARS \"\[\]\" ;"
puts $stream "DIVIDERCHAR \"/\" ;"
puts $stream ""
puts $stream "MACRO emporia_eq"
puts $stream "  CLASS BLOCK ;"
puts $stream "  FOREIGN emporia_eq 0 0 ;"
puts $stream "  ORIGIN 0 0 ;"
puts $stream "  SIZE [microns [expr {$die_x1 - $die_x0}]] BY [microns [expr {$die_y1 - $die_y0}]] ;"
foreach pin $pins {
  lassign $pin name direction use shapes
  puts $stream "  PIN $name"
  puts $stream "    DIRECTION $direction ;"
  puts $stream "    USE $use ;"
  puts $stream "    PORT"
  foreach shape $shapes {
    puts $stream "      LAYER [lindex $shape 0] ;"
    puts $stream "        [rect_line [lindex $shape 1]]"
  }
  puts $stream "    END"
  puts $stream "  END $name"
}
foreach supply $supplies {
  lassign $supply name type shapes
  puts $stream "  PIN $name"
  puts $stream "    DIRECTION INOUT ;"
  puts $stream "    USE $type ;"
  puts $stream "    PORT"
  foreach layer $supply_layers {
    set on_layer [lsearch -all -inline -index 0 $shapes $layer]
    if {![llength $on_layer]} continue
    puts $stream "      LAYER $layer ;"
    foreach shape $on_layer {
      puts $stream "        [rect_line [lindex $shape 1]]"
    }
  }
  puts $stream "    END"
  puts $stream "  END $name"
}
puts $stream "  OBS"
set obstruction_count 0
foreach layer $signal_layers {
  puts $stream "    LAYER $layer ;"
  foreach rect [outline_less [dict get $holes $layer]] {
    puts $stream "      [rect_line $rect]"
    incr obstruction_count
  }
}
puts $stream "  END"
puts $stream "END emporia_eq"
puts $stream ""
puts $stream "END LIBRARY"
close $stream
puts "handoff-abstract [llength $pins] signal pins, [llength $supplies] supply pins, $obstruction_count obstruction rectangles on $signal_layers"

# Netlist
# Taps, fillers and decaps have no signal pin and stay out of the netlist.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {!$signal_pins} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $views/emporia_eq.v

set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $physical_only} {
    incr removed
  }
}
puts "handoff-abstract [llength $physical_only] physical-only masters, $removed instances left out of the netlist"
