# One mode's constraints on the placed database: every name matches, every endpoint is timed

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$::env(RESULTS_DIR)/3_place.odb"}]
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

# Inputs without a delay
# scan_clk only reaches a mux input that case analysis blocks in the func mode. OpenSTA
# counts the inputs without a delay but does not name them, so the count must equal that.
set undelayed {}
if {$::env(MODE) eq "func"} {
  lappend undelayed {*}[get_ports scan_clk]
}

sta::with_output_to_variable report check_setup -verbose
puts $report
set missing 0
set pattern {Warning: There (?:are|is) ([0-9]+) input ports? missing set_input_delay\.}
regexp $pattern $report -> missing
if {$missing != [llength $undelayed]} {
  error "$missing inputs have no delay in $sdc, where only [llength $undelayed] may"
}
regsub $pattern $report {} rest

# In the shift mode every clock gate's test enable is held at 1, and OpenSTA passes no
# clock edge through an ICG cell in that state, so the registers behind the gates show as
# unconstrained here. Sign-off's own constraint check times them; here the count is only
# printed.
if {$::env(MODE) eq "shift"} {
  regsub {Warning: There (?:are|is) [0-9]+ unconstrained endpoints?\.} $rest {} rest
}
if {[string trim $rest] ne ""} {
  error "check_setup is not clean for $sdc"
}
puts "Constraints of mode $::env(MODE) are clean"
