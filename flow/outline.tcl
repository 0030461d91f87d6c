# Core outline from the synthesized area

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

set core_area [expr {$area / ($::env(CORE_UTILIZATION_TARGET) / 100.0)}]
set height [expr {ceil(sqrt($core_area / $::env(CORE_ASPECT)) / $row_height) * $row_height}]
set width [expr {ceil($::env(CORE_ASPECT) * $height / $site_width) * $site_width}]
set margin $::env(CORE_MARGIN_UM)

puts [format "Cell and macro area %.0f um2, core %.3f x %.3f um" $area $width $height]
set out [open $::env(OUTLINE) w]
puts $out [format "export CORE_AREA = %.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
puts $out [format "export DIE_AREA = 0 0 %.3f %.3f" [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]
close $out
