# Cell area in the channels between facing SRAM columns of a placed database (ODB)

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round(2.0 * $dbu)}]

# Channels: facing banks less than 20 um apart
set banks [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
  [lmap inst [$block getInsts] {expr {[string match fakeram_256x128 [[$inst getMaster] getName]] ? $inst : [continue]}}]]
set channels {}
foreach left $banks {
  foreach right $banks {
    set a [$left getBBox]
    set b [$right getBBox]
    set gap [expr {[$b xMin] - [$a xMax]}]
    if {$gap <= 0 || $gap >= 20 * $dbu} continue
    set y0 [expr {max([$a yMin], [$b yMin])}]
    set y1 [expr {min([$a yMax], [$b yMax])}]
    if {$y1 <= $y0} continue
    lappend channels [list [$a xMax] $y0 [$b xMax] $y1 [$b xMin]]
  }
}

# Cells on the SRAMs' signal nets
set on_sram [dict create]
foreach bank [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}] {
  foreach iterm [$bank getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      dict set on_sram [[$other getInst] getName] 1
    }
  }
}

foreach channel $channels {
  lassign $channel x0 y0 unused y1 x1
  set total 0.0
  set sram 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    lassign [$inst getLocation] x y
    if {$x < $x0 || $x >= $x1 || $y < $y0 || $y >= $y1} continue
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set total [expr {$total + $area}]
    if {[dict exists $on_sram [$inst getName]]} {
      set sram [expr {$sram + $area}]
    }
  }
  set rows [expr {($x1 - $x0 - 2 * $halo) * ($y1 - $y0) / double($dbu * $dbu)}]
  puts [format "channel x %.1f to %.1f y %.1f to %.1f cells %.1f um2 (%.0f%%), on SRAM nets %.1f um2 (%.0f%%)" \
    [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$y1 / double($dbu)}] \
    $total [expr {100 * $total / $rows}] $sram [expr {100 * $sram / $rows}]]
}
