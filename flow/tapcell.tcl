# Rows, PLL keep-out and taps

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

cut_rows -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# PLL keep-out
# The PLL takes a wider halo than the SRAMs, so its rows are cut again by hand and a hard
# blockage keeps the placer and the repair steps out as well.
set pll [$block findInst u_pll]
set halo [expr {round($::env(PLL_HALO_UM) * $dbu)}]
set box [$pll getBBox]
set keep_x0 [expr {[$box xMin] - $halo}]
set keep_y0 [expr {[$box yMin] - $halo}]
set keep_x1 [expr {[$box xMax] + $halo}]
set keep_y1 [expr {[$box yMax] + $halo}]
odb::dbBlockage_create $block $keep_x0 $keep_y0 $keep_x1 $keep_y1

foreach row [$block getRows] {
  set bounds [$row getBBox]
  if {[$bounds yMax] <= $keep_y0 || [$bounds yMin] >= $keep_y1} continue
  if {[$bounds xMax] <= $keep_x0 || [$bounds xMin] >= $keep_x1} continue
  set site [$row getSite]
  set site_width [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  set y [$bounds yMin]
  set row_x0 [$bounds xMin]
  set row_x1 [$bounds xMax]
  odb::dbRow_destroy $row
  set west_sites [expr {($keep_x0 - $row_x0) / $site_width}]
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $row_x0 $y $orient HORIZONTAL $west_sites $site_width
  }
  set east_x [expr {$row_x0 + int(ceil(double($keep_x1 - $row_x0) / $site_width)) * $site_width}]
  set east_sites [expr {($row_x1 - $east_x) / $site_width}]
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $east_x $y $orient HORIZONTAL $east_sites $site_width
  }
}

tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
