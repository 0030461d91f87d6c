# Before global placement: a region that holds the pilot tracker together
#
# The tracker's cross products and loop are one tight cluster of about 31,000 cells. In
# run eleventh-route the grown prefetch took the middle of the core and the wire-driven
# placer spread the tracker over 344 um in the south-east, which cost it 700 ps before
# any repair. The region keeps it where the release placement had it, between the
# prefetch and the lanes. Only the global placer sees it: the region is dropped again
# after that placement (flow/place_region_drop.tcl), because the legalizer keeps other
# cells out of it and the resizer's buffers land inside. The placer charges every region
# with the same 9,940 um2 of fixed area and takes the bounding box of a region's boxes,
# with any macro inside it counted as free room, so a region must be large and clear of
# macros (run thirteenth-route).

set region_box $::env(TRACKER_REGION_UM)
if {[llength $region_box] != 4} {
  error "TRACKER_REGION_UM must hold four numbers in um (x0 y0 x1 y1), not '$region_box'"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [lmap value $region_box {expr {round($value * $dbu)}}] x0 y0 x1 y1

set region [odb::dbRegion_create $block tracker_region]
odb::dbBox_create $region $x0 $y0 $x1 $y1
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region tracker_group]

set members 0
foreach inst [$block getInsts] {
  if {[string match "u_pilot_tracker/*" [$inst getName]]} {
    $group addInst $inst
    incr members
  }
}
if {$members == 0} {
  error "no instance of u_pilot_tracker found for the tracker region"
}
puts "Tracker region: $members instances in $region_box um"
