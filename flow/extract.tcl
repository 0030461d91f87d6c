# Parasitics of a routed database. The kit has one extraction rule set, so one SPEF
# serves every corner.

set platform $::env(PLATFORM_DIR)
read_db $::env(ODB)

set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
if {!$routed} {
  error "[file tail $::env(ODB)] has no routed net to extract"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF)
puts "extract wrote $::env(SPEF) for $routed routed nets"
