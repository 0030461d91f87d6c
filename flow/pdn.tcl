# Power grid: M1 rails to M8 and M9 straps, fed by bumps

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDDPLL -inst_pattern {^u_pll$} -pin_pattern {^VDDPLL$} -power
add_global_connection -net VSSPLL -inst_pattern {^u_pll$} -pin_pattern {^VSSPLL$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power {VDDPLL VSSPLL}

# Bump map
# VDD and VSS bumps form two interleaved 50 um arrays, offset by half a pitch in x and y.
# Bumps whose pad would land on the PLL or its halo are left out, and the PLL gets one
# VDDPLL and one VSSPLL bump over its own body.
set pitch $::env(BUMP_PITCH_UM)
set pad $::env(BUMP_SIZE_UM)
set half [expr {$pitch / 2.0}]
set pll [$block findInst u_pll]
set pll_box [$pll getBBox]
set pll_x0 [expr {[$pll_box xMin] / double($dbu)}]
set pll_y0 [expr {[$pll_box yMin] / double($dbu)}]
set pll_x1 [expr {[$pll_box xMax] / double($dbu)}]
set pll_y1 [expr {[$pll_box yMax] / double($dbu)}]
set keep_x1 [expr {$pll_x1 + $::env(PLL_HALO_UM)}]
set keep_y1 [expr {$pll_y1 + $::env(PLL_HALO_UM)}]

set bumps {}
foreach {net x_start y_start} [list VDD $half $half VSS $pitch $pitch] {
  for {set x [expr {$core_x0 + $x_start}]} {$x < $core_x1} {set x [expr {$x + $pitch}]} {
    for {set y [expr {$core_y0 + $y_start}]} {$y < $core_y1} {set y [expr {$y + $pitch}]} {
      if {$x - $pad / 2 < $keep_x1 && $y - $pad / 2 < $keep_y1} continue
      lappend bumps [list $net $x $y]
    }
  }
}
set pll_mid_y [expr {($pll_y0 + $pll_y1) / 2}]
lappend bumps [list VDDPLL [expr {$pll_x0 + ($pll_x1 - $pll_x0) / 4}] $pll_mid_y]
lappend bumps [list VSSPLL [expr {$pll_x0 + 3 * ($pll_x1 - $pll_x0) / 4}] $pll_mid_y]

set out [open $::env(RESULTS_DIR)/bumps.csv w]
puts $out "net,x_um,y_um,pad_um"
foreach bump $bumps {
  puts $out [format "%s,%.3f,%.3f,%.1f" {*}$bump $pad]
}
close $out

# Core grid
# pdngen trims straps that cross the PLL halo only where they end in it, so M8 straps that
# clip the halo's north or east band are kept out by obstructions over those bands, which
# pdn_done.tcl removes again.
set halo_dbu [expr {round($::env(PLL_HALO_UM) * $dbu)}]
set m8 [[ord::get_db_tech] findLayer M8]
odb::dbObstruction_create $block $m8 [expr {[$pll_box xMin] - $halo_dbu}] [$pll_box yMax] \
  [expr {[$pll_box xMax] + $halo_dbu}] [expr {[$pll_box yMax] + $halo_dbu}]
odb::dbObstruction_create $block $m8 [$pll_box xMax] [expr {[$pll_box yMin] - $halo_dbu}] \
  [expr {[$pll_box xMax] + $halo_dbu}] [$pll_box yMax]
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.64 -pitch 10.8 -offset 1.0 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.0 -nets {VDD VSS}

# M9 straps run under every bump column, four of one net under each pad.
foreach net {VDD VSS} x_start [list $half $pitch] {
  foreach shift {-6 -2 2 6} {
    set offset [expr {$x_start + $shift - 0.8}]
    add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch $pitch -offset $offset -nets $net
  }
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via array between M6 and M7 straps breaks the V6 spacing rule.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
# The default via array between M8 and M9 breaks the GDS wire check.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAMs: their M4 rails join the core's M5 straps above them
define_pdn_grid -name sram -macro -cells {fakeram_256x128 fakeram_256x64} \
  -orient {R0 R180 MX MY} -halo "$::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)" \
  -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M5}

# PLL: the core grid stops at its halo, and its own M9 straps under the two PLL bumps
# drop to its M8 pins
define_pdn_grid -name pll -macro -instances u_pll -halo [lrepeat 4 $::env(PLL_HALO_UM)] \
  -voltage_domains CORE -grid_over_boundary
set pll_width [expr {$pll_x1 - $pll_x0}]
foreach net {VDDPLL VSSPLL} center [list [expr {$pll_width / 4}] [expr {3 * $pll_width / 4}]] {
  foreach shift {-6 -2 2 6} {
    add_pdn_stripe -grid pll -layer M9 -width 1.6 -pitch $pll_width \
      -offset [expr {$center + $shift - 0.8}] -nets $net
  }
}
add_pdn_connect -grid pll -layers {M8 M9} -cut_pitch 0.114
