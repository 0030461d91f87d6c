# Core outline: the fixed size of the plan, snapped to rows and sites. The size is the 52%
# outline of the routed cell, tap and macro area of run fifth-route, about 2:1. The
# synthesized area's share of it is reported; placement, the tree and repair add the rest.

read_db $::env(RESULTS_DIR)/1_synth.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set site [[lindex [[ord::get_db] getLibs] 0] findSite asap7sc7p5t]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

set height [expr {round($::env(CORE_HEIGHT_UM) / $row_height) * $row_height}]
set width [expr {round($::env(CORE_WIDTH_UM) / $site_width) * $site_width}]
set margin $::env(CORE_MARGIN_UM)
set die_width [expr {2 * $margin + $width}]
set die_height [expr {2 * $margin + $height}]

puts [format "Synthesized cell and macro area %.0f um2, %.1f%% of the core %.3f x %.3f um (aspect %.3f), die %.0f um2" \
  $area [expr {100.0 * $area / ($width * $height)}] $width $height [expr {$width / $height}] \
  [expr {$die_width * $die_height}]]
set out [open $::env(OUTLINE) w]
puts $out [format "export CORE_AREA = %.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
puts $out [format "export DIE_AREA = 0 0 %.3f %.3f" $die_width $die_height]
close $out
