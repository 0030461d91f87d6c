# After the floorplan: scan flops, then the removal of ABC's buffer chains in the arithmetic units

source $::env(FLOW_DIR)/scan_swap.tcl

# ABC buffers a high-fanout net of a unit with a chain of small buffers, up to twenty in
# a row on the weight unit's reciprocal, which cost 900 ps once placed. Such a tree goes,
# and the placed design is buffered again from real distances. Trees of more than 600
# loads stay: without them the resizer spent over 30 minutes on a few nets of thousands
# of loads.
proc is_unit_buffer {inst} {
  if {$inst eq "NULL"} {
    return 0
  }
  if {![regexp {^BUFx} [[$inst getMaster] getName]]} {
    return 0
  }
  return [regexp {^(u_weight_unit|u_prefetch|u_pilot_tracker|g_lane\[[0-9]+\]\.u_lane)/} [$inst getName]]
}

proc net_driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

set roots [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {![is_unit_buffer $inst]} continue
  set net [[$inst findITerm A] getNet]
  if {$net ne "NULL" && ![is_unit_buffer [net_driver_inst $net]]} {
    dict set roots [$net getName] $net
  }
}

set removable {}
set kept_trees 0
foreach net [dict values $roots] {
  set buffers {}
  set loads 0
  set nets [list $net]
  while {[llength $nets]} {
    set current [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[is_unit_buffer $inst]} {
        lappend buffers [$inst getName]
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} {
          lappend nets $next
        }
      } else {
        incr loads
      }
    }
  }
  if {$loads <= 600} {
    lappend removable {*}$buffers
  } else {
    incr kept_trees
  }
}
puts "Removing [llength $removable] buffers of [dict size $roots] trees in the arithmetic units, $kept_trees trees of over 600 loads kept"
if {[llength $removable]} {
  remove_buffers {*}$removable
}
