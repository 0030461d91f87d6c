# After global placement: the tracker and weight unit regions have done their work

set block [ord::get_db_block]
set dropped 0
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
  incr dropped
}
if {$dropped != 2} {
  error "expected the tracker and weight unit regions after global placement, found $dropped regions"
}
puts "Tracker and weight unit regions dropped"
