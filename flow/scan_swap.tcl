# Scan flop swap, so that placement and timing see the scan flops

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set excluded $::env(SCAN_EXCLUDE)

set swapped 0
set kept {}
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
  incr swapped
}

puts "Scan swap: $swapped flops to SDFH, [llength $kept] kept plain"
foreach name $kept {
  puts "  kept $name"
}
