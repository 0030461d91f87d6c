# Pin table and macro places of the block, for the hand-off views and the integration notes

set project [file normalize [file join [file dirname [info script]] ..]]
set odb [expr {[info exists ::env(ODB)] ? $::env(ODB)
  : "$project/build/flow/results/asap7/emporia_eq/base/6_final.odb"}]
set run [expr {[info exists ::env(RUN)] ? $::env(RUN) : [file tail $odb]}]

read_db $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc microns {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# Pins
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[llength $boxes] != 1} {
    error "pin $name has [llength $boxes] shapes, the table takes one"
  }
  set box [lindex $boxes 0]
  set layer [[$box getTechLayer] getName]
  if {[$box xMin] == [$die xMin]} {
    set side west
    set position [microns [expr {([$box yMin] + [$box yMax]) / 2 - [$die yMin]}]]
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
    set position [microns [expr {([$box yMin] + [$box yMax]) / 2 - [$die yMin]}]]
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
    set position [microns [expr {([$box xMin] + [$box xMax]) / 2 - [$die xMin]}]]
  } elseif {[$box yMax] == [$die yMax]} {
    set side north
    set position [microns [expr {([$box xMin] + [$box xMax]) / 2 - [$die xMin]}]]
  } else {
    error "pin $name is on no edge of the die"
  }
  set direction [string tolower [$bterm getIoType]]
  lappend rows [list $name $direction $layer $side $position]
}

# Rows go by edge, then along it: west and east from south to north, north and south
# from west to east.
set edge_order {west 0 north 1 east 2 south 3}
set rows [lsort -command {apply {{a b} {
  set side [expr {[dict get $::edge_order [lindex $a 3]] - [dict get $::edge_order [lindex $b 3]]}]
  if {$side != 0} {
    return $side
  }
  return [expr {[lindex $a 4] < [lindex $b 4] ? -1 : ([lindex $a 4] > [lindex $b 4] ? 1 : 0)}]
}}} $rows]

set header {pin direction layer side {position (µm)}}
set cells [lmap row $rows {lreplace $row 0 0 ``[lindex $row 0]``}]
set widths [lmap title $header {string length $title}]
foreach row $cells {
  foreach value $row index {0 1 2 3 4} {
    lset widths $index [expr {max([lindex $widths $index], [string length $value])}]
  }
}
set rule [join [lmap width $widths {string repeat = $width}] "  "]
proc table_line {values} {
  set line ""
  foreach value $values width $::widths {
    append line [format "%-*s  " $width $value]
  }
  return [string trimright $line]
}

set width_um [microns [expr {[$die xMax] - [$die xMin]}]]
set height_um [microns [expr {[$die yMax] - [$die yMin]}]]
set text ""
append text "Run: $run.\n\n"
append text "The table is written by \`\`flow/handoff_pins.tcl\`\` (\`\`make pin-table\`\`) from that\n"
append text "run's database. The die is $width_um x $height_um µm and the core\n"
append text "[microns [expr {[$core xMax] - [$core xMin]}]] x [microns [expr {[$core yMax] - [$core yMin]}]] µm, "
append text "[microns [expr {[$core xMin] - [$die xMin]}]] µm in from the die edge. A pin's position is\n"
append text "the middle of its shape along its edge, from the die's southwest corner.\n\n"
append text "$rule\n"
append text "[table_line $header]\n"
append text "$rule\n"
foreach row $cells {
  append text "[table_line $row]\n"
}
append text "$rule\n"

if {[info exists ::env(OUT)]} {
  set stream [open $::env(OUT) w]
  puts -nonewline $stream $text
  close $stream
}

# The table goes between its two markers in the integration notes.
if {[info exists ::env(DOC)]} {
  set begin ".. begin pin table"
  set end ".. end pin table"
  set stream [open $::env(DOC)]
  set doc [read $stream]
  close $stream
  set first [string first $begin $doc]
  set last [string first $end $doc]
  if {$first < 0 || $last < $first} {
    error "$::env(DOC) has no '$begin' and '$end' markers"
  }
  set head [string range $doc 0 [string first \n $doc $first]]
  set tail [string range $doc $last end]
  set stream [open $::env(DOC) w]
  puts -nonewline $stream "$head\n$text\n$tail"
  close $stream
}

# Macro places
if {[info exists ::env(MACROS)]} {
  set stream [open $::env(MACROS) w]
  puts $stream "instance,master,x_um,y_um,orientation"
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    puts $stream [join [list [$inst getName] [[$inst getMaster] getName] \
      [microns [expr {$x - [$die xMin]}]] [microns [expr {$y - [$die yMin]}]] [$inst getOrient]] ,]
  }
  close $stream
}
puts "handoff-pins [llength $rows] pins of run $run"
