# A clock-tree database with one kind of clock fault (FAULT), for the clock report to reject

set fault $::env(FAULT)
set platform $::env(PLATFORM_DIR)
set project [file normalize [file join [file dirname [info script]] ../..]]
foreach vt {LVT RVT SLVT} {
  foreach lib [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*] {
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty [file join $project views bbpll_ss.lib]

read_db $::env(ODB)
set db [ord::get_db]
set block [ord::get_db_block]
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc [file join $project flow constraints func.sdc]
set_wire_rc -clock -h_resistance 1.45e-2 -h_capacitance 0.135 \
  -v_resistance 1.45e-2 -v_capacitance 0.135
estimate_parasitics -placement
sta::find_timing

# Latest register clock pin, and the leaf with the most registers
set latest_pin NULL
set leaf_loads {}
foreach pin [get_pins -of_objects [get_cells -hierarchical *] -filter "is_register_clock==1"] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {$master eq "bbpll" || [string match fakeram_* $master]} continue
  dict incr leaf_loads [[[sta::sta_to_db_pin $pin] getNet] getName]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} continue
  set arrival [$path arrival]
  if {$latest_pin eq "NULL" || $arrival > $latest} {
    set latest $arrival
    set latest_pin $pin
  }
}
if {$latest_pin eq "NULL"} {
  error "no register clock arrival found"
}
set largest_leaf [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaf_loads] 0]

proc port_driver {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "$port has no driver"
}

switch $fault {
  outputs {

    # dec_clk taken from the latest leaf
    set late_net [[sta::sta_to_db_pin $latest_pin] getNet]
    set dec_driver [port_driver dec_clk]
    [$dec_driver findITerm A] disconnect
    [$dec_driver findITerm A] connect $late_net
    puts "dec_clk driver [$dec_driver getName] moved onto [$late_net getName], whose register [get_full_name $latest_pin] arrives at [format %.1f [expr {$latest * 1e12}]] ps"

    # fft_clk cut off from the tree
    set fft_driver [port_driver fft_clk]
    [$fft_driver findITerm A] disconnect
    puts "fft_clk driver [$fft_driver getName] input disconnected"
  }
  slew {

    # The largest leaf behind the kit's weakest buffer
    set leaf_net [$block findNet $largest_leaf]
    set leaf_driver ""
    foreach iterm [$leaf_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set leaf_driver [$iterm getInst]
      }
    }
    set weak [odb::dbInst_create $block [$db findMaster HB1xp67_ASAP7_75t_R] weak_clock_buffer]
    $weak setLocation {*}[$leaf_driver getLocation]
    $weak setPlacementStatus PLACED
    set weak_net [odb::dbNet_create $block weak_clock_buffer_out]
    $weak_net setSigType CLOCK
    set moved 0
    foreach iterm [$leaf_net getITerms] {
      if {![$iterm isOutputSignal]} {
        $iterm disconnect
        $iterm connect $weak_net
        incr moved
      }
    }
    [$weak findITerm A] connect $leaf_net
    [$weak findITerm Y] connect $weak_net
    puts "weak_clock_buffer drives the $moved loads of $largest_leaf"
  }
  default {
    error "FAULT must be outputs or slew"
  }
}

write_db $::env(OUT)
