# Drop the M8 obstructions that held the core grid off the PLL halo

set m8 [[ord::get_db_tech] findLayer M8]
foreach obstruction [[ord::get_db_block] getObstructions] {
  if {[[$obstruction getBBox] getTechLayer] eq $m8} {
    odb::dbObstruction_destroy $obstruction
  }
}
