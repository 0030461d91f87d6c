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

# Timing repair on the built tree, with the port budgets against the registers' real mean
# arrival. The early-tree runs leave it out with CLOCK_TREE_REPAIR=0.
if {$::env(CLOCK_TREE_REPAIR)} {
  set ::clock_tree_built 1
  source $::env(FUNCTIONAL_SDC)
  estimate_parasitics -placement
  repair_timing_helper
  detailed_placement
  estimate_parasitics -placement
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}
