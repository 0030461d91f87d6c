# Placement by unit: each cell's place coloured by its top-level unit, written as a PPM
# image (ODB, OUT) at one pixel per PIXEL_UM (default 1 um), north up

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pixel [expr {[info exists ::env(PIXEL_UM)] ? $::env(PIXEL_UM) : 1.0}]
set die [$block getDieArea]
set width [expr {int(ceil([$die dx] / double($dbu) / $pixel))}]
set height [expr {int(ceil([$die dy] / double($dbu) / $pixel))}]

# Unit colours; cells of no listed unit are grey, macros dark blue
set colours {
  u_pilot_tracker {230 25 75}
  u_prefetch {255 225 25}
  u_weight_unit {60 180 75}
  g_lane {0 130 200}
  u_readout {245 130 48}
  u_erasure {145 30 180}
  u_ingress {70 240 240}
  u_egress {240 50 230}
  u_symbol_buffer {170 110 40}
  u_weight_banks {128 128 0}
  u_config {255 250 200}
}
set pixels [lrepeat [expr {$width * $height}] {0 0 0}]

proc paint {x0 y0 x1 y1 colour} {
  upvar pixels pixels width width height height
  for {set y $y0} {$y <= $y1} {incr y} {
    if {$y < 0 || $y >= $height} continue
    set row [expr {($height - 1 - $y) * $width}]
    for {set x $x0} {$x <= $x1} {incr x} {
      if {$x < 0 || $x >= $width} continue
      lset pixels [expr {$row + $x}] $colour
    }
  }
}

set painted 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  set x0 [expr {int([$box xMin] / double($dbu) / $pixel)}]
  set y0 [expr {int([$box yMin] / double($dbu) / $pixel)}]
  if {[[$inst getMaster] isBlock]} {
    paint $x0 $y0 [expr {int([$box xMax] / double($dbu) / $pixel)}] \
      [expr {int([$box yMax] / double($dbu) / $pixel)}] {40 40 110}
    continue
  }
  set unit [lindex [split [$inst getName] /.] 0]
  if {[string match {g_lane*} $unit]} {
    set unit g_lane
  }
  set colour {150 150 150}
  if {[dict exists $colours $unit]} {
    set colour [dict get $colours $unit]
  }
  paint $x0 $y0 $x0 $y0 $colour
  incr painted
}

set out [open $::env(OUT) w]
fconfigure $out -translation binary
puts -nonewline $out "P6\n$width $height\n255\n"
foreach colour $pixels {
  puts -nonewline $out [binary format ccc {*}$colour]
}
close $out
puts "unit map: $painted cells, $width x $height pixels"
