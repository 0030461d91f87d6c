# SLVT share of the standard cells in a database (at most 25%)

source [file join [file dirname [info script]] .. flow slvt_budget.tcl]
read_db $::env(ODB)
lassign [slvt_count [ord::get_db_block]] cells slvt physical tree_cells tree_slvt

if {$cells == 0} {
  puts "slvt-share FAIL: no standard cells in $::env(ODB)"
  exit 1
}
set share [expr {100.0 * $slvt / $cells}]
puts [format "slvt_share_pct %.1f (%d of %d cells, %d physical cells not counted, limit 25)" $share $slvt $cells $physical]
puts [format "clock_tree_cells %d, %d of them SLVT" $tree_cells $tree_slvt]
if {$share > 25.0} {
  puts "slvt-share FAIL"
  exit 1
}
puts "slvt-share PASS"
