# Macro legality and supply connections after detailed placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set problems {}

# Macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend problems "$name is turned [$inst getOrient], which puts its pins across their layer"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "$name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend problems "$name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend problems "$name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# Supplies
# Buffers from the repair steps join their supply nets here.
global_connect
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      if {[incr unconnected] <= 10} {
        lappend problems "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
      }
    }
  }
}
foreach net_name {VDD VSS VDDPLL VSSPLL} {
  if {[catch {check_power_grid -net $net_name -dont_require_terminals} message]} {
    lappend problems "$net_name: $message"
  }
}

if {[llength $problems]} {
  foreach problem $problems {
    puts "PLACE CHECK: $problem"
  }
  error "[llength $problems] placement problems"
}
puts "Place checks: [llength $macros] macros legal, every supply pin on its grid"
