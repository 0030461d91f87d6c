# After the floorplan: scan flops, then the removal of ABC's buffers in the arithmetic units

source $::env(FLOW_DIR)/scan_swap.tcl

# ABC buffers a high-fanout net of a unit with a chain of small buffers, up to twenty in
# a row on the weight unit's reciprocal, which cost 900 ps once placed. Removing every
# ABC buffer left the resizer with nets of 20,000 loads that it had not buffered after
# 30 minutes, so only the buffers inside the arithmetic units go, and the placed design
# is buffered again from real distances.
set removable {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![regexp {^(u_weight_unit|u_prefetch|u_pilot_tracker|g_lane\[[0-9]+\]\.u_lane)/} $name]} continue
  if {[regexp {^BUFx} [[$inst getMaster] getName]]} {
    lappend removable $name
  }
}
puts "Removing [llength $removable] buffers in the arithmetic units"
if {[llength $removable]} {
  remove_buffers {*}$removable
}
