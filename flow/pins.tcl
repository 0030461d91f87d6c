# Port placement by edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set ::die_x0 [expr {[$die xMin] / double($dbu)}]
set ::die_y0 [expr {[$die yMin] / double($dbu)}]
set ::die_x1 [expr {[$die xMax] / double($dbu)}]
set ::die_y1 [expr {[$die yMax] / double($dbu)}]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]

set pll_master [[ord::get_db] findMaster bbpll]
set pll_width [expr {[$pll_master getWidth] / double($dbu)}]
set pll_height [expr {[$pll_master getHeight] / double($dbu)}]
set pll_halo $::env(PLL_HALO_UM)

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set found [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
    if {![llength $found]} {
      error "no port matches $pattern"
    }
    lappend names {*}$found
  }
  return $names
}

# Spread the ports evenly over [low, high] along one edge.
proc place_edge {names edge low high} {
  set step [expr {($high - $low) / ([llength $names] + 1)}]
  set index 1
  foreach name $names {
    set along [expr {$low + $index * $step}]
    switch $edge {
      west  { place_pin -pin_name $name -layer M4 -location [list $::die_x0 $along] -pin_size {0.24 0.024} -force_to_die_boundary }
      east  { place_pin -pin_name $name -layer M4 -location [list $::die_x1 $along] -pin_size {0.24 0.024} -force_to_die_boundary }
      south { place_pin -pin_name $name -layer M5 -location [list $along $::die_y0] -pin_size {0.024 0.24} -force_to_die_boundary }
      north { place_pin -pin_name $name -layer M5 -location [list $along $::die_y1] -pin_size {0.024 0.24} -force_to_die_boundary }
    }
    incr index
  }
}

# West: the FFT block's clock output nearest to the clock mux, then the tone link, above the
# PLL and its halo
set west_low [expr {$core_y0 + $pll_height + $pll_halo + 4}]
place_edge [port_names {fft_clk tone_valid tone_data[*]}] west $west_low [expr {$::die_y1 - 4}]

# East: the decoder's clock output at the south end, nearest to the clock mux, then the
# decoder link
place_edge [port_names {dec_clk out_valid out_ready out_data[*]}] east [expr {$::die_y0 + 4}] [expr {$::die_y1 - 4}]

# South: reference clock, reset and PLL straps, just east of the PLL halo
set south_low [expr {$core_x0 + $pll_width + $pll_halo}]
place_edge [port_names {ref_clk rst_n pll_enable pll_trim[*]}] south $south_low [expr {$south_low + 16}]

# North: test clock and controls toward the clock mux in the west, chains across the width
place_edge [port_names {scan_clk scan_mode scan_en}] north [expr {$::die_x0 + 4}] [expr {$::die_x0 + 16}]
set chain_ports {}
foreach index [lsort -integer [lmap port [get_ports {scan_in[*]}] {regsub {.*\[(\d+)\]} [get_full_name $port] {\1}}]] {
  lappend chain_ports "scan_in\[$index\]" "scan_out\[$index\]"
}
place_edge $chain_ports north [expr {$::die_x0 + 20}] [expr {$::die_x1 - 4}]
