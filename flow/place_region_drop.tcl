# After global placement: the tracker region has done its work

set block [ord::get_db_block]
set dropped 0
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
  incr dropped
}
if {$dropped != 1} {
  error "expected the tracker region after global placement, found $dropped regions"
}
puts "Tracker region dropped"
