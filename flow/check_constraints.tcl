# One mode's constraints on the placed database: every name matches, every endpoint is timed

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# OpenSTA only warns when a name matches nothing, so the object queries are made to fail.
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$query ::${query}_unchecked
  proc ::$query {args} [format {
    set found [uplevel 1 [list %s_unchecked {*}$args]]
    if {![llength $found] && "-quiet" ni $args} {
      error "%s [lindex $args end] matches nothing"
    }
    return $found
  } $query $query]
}

set sdc $::env(FLOW_DIR)/constraints/$::env(MODE).sdc
read_sdc $sdc

sta::with_output_to_variable report check_setup -verbose
puts $report
if {[string trim $report] ne ""} {
  error "check_setup is not clean for $sdc"
}
puts "Constraints of mode $::env(MODE) are clean"
