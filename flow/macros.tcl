# Macro placement by data flow, west to east

set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($::dbu)}]
set ::core_y0 [expr {[$core yMin] / double($::dbu)}]
set core_x1 [expr {[$core xMax] / double($::dbu)}]
set ::core_y1 [expr {[$core yMax] / double($::dbu)}]
set core_width [expr {$core_x1 - $core_x0}]

proc find_macros_of {master_name pattern count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != $count} {
    error "expected $count $master_name matching $pattern, found [llength $found]"
  }
  return [lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $found]
}

# The SRAM pins are on M4, so a macro's y must put its pins on the M4 tracks. A bank
# mirrored in y has its pins at other offsets than an upright one, and off the tracks the
# detailed router finds no access to them (DRT-0255).
set m4 [[ord::get_db_tech] findLayer M4]
set m4_grid [lsort -integer -unique [[$block findTrackGrid $m4] getGridY]]
set ::m4_origin [lindex $m4_grid 0]
set ::m4_pitch [expr {[lindex $m4_grid 1] - [lindex $m4_grid 0]}]

proc track_offset {inst} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} continue
    set box [$iterm getBBox]
    set center [expr {([$box yMin] + [$box yMax]) / 2}]
    return [expr {($center - $::m4_origin) % $::m4_pitch}]
  }
  error "[$inst getName] has no signal pin"
}

proc place_fixed {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  set offset [track_offset $inst]
  if {$offset != 0} {
    lassign [$inst getLocation] x_dbu y_dbu
    set y_dbu [expr {$y_dbu - $offset}]
    if {$y_dbu < round($::core_y0 * $::dbu)} {
      set y_dbu [expr {$y_dbu + $::m4_pitch}]
    }
    $inst setPlacementStatus PLACED
    $inst setLocation $x_dbu $y_dbu
    set y [expr {$y_dbu / double($::dbu)}]
  }
  $inst setPlacementStatus FIRM
  puts [format "%-50s %-16s %8.3f %8.3f %s" [$inst getName] [[$inst getMaster] getName] $x $y $orientation]
}

set pll [find_macros_of bbpll u_pll 1]
set buffer_banks [find_macros_of fakeram_256x128 *u_symbol_buffer* 8]
set weight_banks [find_macros_of fakeram_256x128 *u_weight_banks* 8]
set reliability_banks [find_macros_of fakeram_256x64 *u_erasure* 4]

set ram_master [[lindex $buffer_banks 0] getMaster]
set ::ram_width [expr {[$ram_master getWidth] / double($::dbu)}]
set ::ram_height [expr {[$ram_master getHeight] / double($::dbu)}]
set narrow_master [[lindex $reliability_banks 0] getMaster]
set narrow_height [expr {[$narrow_master getHeight] / double($::dbu)}]

# Region widths
# A channel takes the capture and drive registers of its two facing columns. Whatever
# the arrays and the reliability column leave is shared by the west, center and east logic.
set ::channel 16.0
set array_width [expr {4 * $::ram_width + 2 * $::channel}]
set spare [expr {$core_width - 2 * $array_width - $::ram_width}]
set west_width [expr {max(0.30 * $spare, 48.0)}]
set center_width [expr {0.50 * $spare}]
puts [format "Regions: west %.1f, arrays %.1f each, center %.1f, east %.1f um" \
  $west_width $array_width $center_width [expr {$spare - $west_width - $center_width}]]

# PLL, fixed by its bumps
place_fixed $pll $core_x0 $::core_y0 R0

# An array is four columns of two banks, the lower flush with the core's bottom edge
# and the upper with its top. Columns face each other across a channel in pairs (MY, R0),
# and the upper bank is mirrored in y so that its clock and address pins face the middle.
proc place_array {banks x0} {
  set lower_y $::core_y0
  set upper_y [expr {$::core_y1 - $::ram_height}]
  set columns [list \
    [list $x0 MY R180] \
    [list [expr {$x0 + $::ram_width + $::channel}] R0 MX] \
    [list [expr {$x0 + 2 * $::ram_width + $::channel}] MY R180] \
    [list [expr {$x0 + 3 * $::ram_width + 2 * $::channel}] R0 MX]]
  foreach column $columns lower [lrange $banks 0 3] upper [lrange $banks 4 7] {
    lassign $column x lower_orientation upper_orientation
    place_fixed $lower $x $lower_y $lower_orientation
    place_fixed $upper $x $upper_y $upper_orientation
  }
}

set buffer_x [expr {$core_x0 + $west_width}]
place_array $buffer_banks $buffer_x
set weight_x [expr {$buffer_x + $array_width + $center_width}]
place_array $weight_banks $weight_x

# Channel density
# The placer filled the channels to 30 to 50% with logic that has no pin on their SRAMs,
# and nets between two channels then went round the banks on M2 to M4, up to 220 um of
# wire for pins 40 um apart (run sixth-route). A soft blockage caps the global placer's
# density there. Legalization, the tree and the repair steps ignore it.
proc channel_blockage {left right} {
  set block [ord::get_db_block]
  set left_box [$left getBBox]
  set right_box [$right getBBox]
  set blockage [odb::dbBlockage_create $block [$left_box xMax] \
    [expr {min([$left_box yMin], [$right_box yMin])}] [$right_box xMin] \
    [expr {max([$left_box yMax], [$right_box yMax])}]]
  $blockage setSoft
  $blockage setMaxDensity $::env(CHANNEL_MAX_DENSITY)
}

foreach banks [list $buffer_banks $weight_banks] {
  foreach {left right} {0 1 2 3 4 5 6 7} {
    channel_blockage [lindex $banks $left] [lindex $banks $right]
  }
}
puts "Channel blockages: [llength [$block getBlockages]], at most $::env(CHANNEL_MAX_DENSITY)% placed"

# Reliability column, pins facing east toward the erasure marker and egress, with the
# same middle gap as the arrays
# The lowest read pin of a bank is 48 nm above its edge, so two abutted banks left the
# router an M4 spacing error at that pin (run third-route). Stacked banks stand eight rows
# apart.
set stack_gap 2.16
set column_x [expr {$weight_x + $array_width}]
set column_y [list $::core_y0 [expr {$::core_y0 + $narrow_height + $stack_gap}] \
  [expr {$::core_y1 - 2 * $narrow_height - $stack_gap}] [expr {$::core_y1 - $narrow_height}]]
foreach bank $reliability_banks y $column_y orientation {MY MY R180 R180} {
  place_fixed $bank $column_x $y $orientation
}
