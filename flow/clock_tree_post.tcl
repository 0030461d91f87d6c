# SRAM clock pins join their nearest tap, ahead of the leaf trees

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach iterm $::clock_sram_pins {
  set box [[$iterm getInst] getBBox]
  set pin_box [$iterm getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
  set tap [clock_nearest_tap $::clock_taps $x $y]
  $iterm connect $tap
  puts "[[$iterm getInst] getName] clock on [$tap getName]"
}
estimate_parasitics -placement
