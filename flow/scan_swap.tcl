# Scan flop swap, so that placement and timing see the scan flops

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set excluded $::env(SCAN_EXCLUDE)

set swapped 0
set kept {}
set scan_insts {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master_name -> drive vt]} continue
  set name [$inst getName]
  set off_chain 0
  foreach pattern $excluded {
    if {[string match $pattern $name]} {
      set off_chain 1
    }
  }
  if {$off_chain} {
    lappend kept $name
    continue
  }
  # SI loops to the flop's own QN until the chains are stitched after placement.
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set nets [dict create]
  foreach term {CLK D QN} {
    dict set nets $term [[$inst findITerm $term] getNet]
  }
  if {[dict get $nets QN] eq "NULL"} {
    dict set nets QN [odb::dbNet_create $block ${name}_qn]
  }
  $inst rename ${name}_plain
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  odb::dbInst_destroy $inst
  foreach term {CLK D QN} {
    [$scan_inst findITerm $term] connect [dict get $nets $term]
  }
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect [dict get $nets QN]
  lappend scan_insts $scan_inst
  incr swapped
}

# Scan enable tree, one buffer for every 256 flops in name order, so each unit's flops
# share buffers. Left as one net of 20,000 pins, the resizer spent over 20 minutes in its
# parasitics without finishing.
set enable_master [$db findMaster BUFx4_ASAP7_75t_L]
set ordered [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $scan_insts]
set group 0
for {set first 0} {$first < [llength $scan_insts]} {incr first 256} {
  set buffer [odb::dbInst_create $block $enable_master scan_enable_buffer_$group]
  set net [odb::dbNet_create $block scan_enable_$group]
  [$buffer findITerm A] connect $scan_enable
  [$buffer findITerm Y] connect $net
  foreach inst [lrange $ordered $first [expr {$first + 255}]] {
    [$inst findITerm SE] connect $net
  }
  incr group
}
puts "Scan enable: $group buffers of 256 flops at most"

puts "Scan swap: $swapped flops to SDFH, [llength $kept] kept plain"
foreach name $kept {
  puts "  kept $name"
}
