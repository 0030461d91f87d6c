# Before global placement: regions that hold the pilot tracker and the weight unit together
#
# The tracker's cross products and loop are one tight cluster of about 31,000 cells. In
# run eleventh-route the grown prefetch took the middle of the core and the wire-driven
# placer spread the tracker over 344 um in the south-east, which cost it 700 ps before
# any repair. In run thirteenth-route the weight unit was split in two by the prefetch
# (-162.5 ps after the placement repair), and with the prefetch held in the south
# channel it wrapped around the tracker instead (-1,092 ps before any repair). Its
# pipeline registers then drive wire from one part to the other. The tracker's region
# keeps it where the release placement had it, between the prefetch and the lanes, and
# the weight unit's keeps it in one piece in the west, beside the symbol buffer that it
# reads. Only the global placer sees them: they are dropped again after that placement
# (flow/place_region_drop.tcl), because the legalizer keeps other cells out of them and
# the resizer's buffers land inside.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc place_region {block dbu name unit box_variable} {
  set region_box $::env($box_variable)
  if {[llength $region_box] != 4} {
    error "$box_variable must hold four numbers in um (x0 y0 x1 y1), not '$region_box'"
  }
  lassign [lmap value $region_box {expr {round($value * $dbu)}}] x0 y0 x1 y1
  set region [odb::dbRegion_create $block ${name}_region]
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region ${name}_group]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match "$unit/*" [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  if {$members == 0} {
    error "no instance of $unit found for the $name region"
  }
  puts "Region $name: $members instances of $unit in $region_box um"
}

place_region $block $dbu tracker u_pilot_tracker TRACKER_REGION_UM
place_region $block $dbu weight u_weight_unit WEIGHT_REGION_UM
