# A stitched database with two chain faults, for the chain rules and the shift simulation to reject

read_db $::env(ODB)
set block [ord::get_db_block]

proc chain_flop {chain position} {
  set net [[$::block findBTerm "scan_in\[$chain\]"] getNet]
  for {set step 0} {$step <= $position} {incr step} {
    set flop NULL
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set flop [$iterm getInst]
      }
    }
    set net [[$flop findITerm QN] getNet]
  }
  return $flop
}

# Chain 3 cut in the middle: one flop's SI back on its own QN
set flop [chain_flop 3 600]
set scan_input [$flop findITerm SI]
$scan_input disconnect
$scan_input connect [[$flop findITerm QN] getNet]
puts "chain 3 cut at [$flop getName]"

# Chain 5: one flop's SE on a net of its own, off scan_en
set flop [chain_flop 5 100]
set enable [$flop findITerm SE]
$enable disconnect
$enable connect [odb::dbNet_create $block broken_scan_enable]
puts "chain 5 loses scan_en at [$flop getName]"

write_db $::env(OUT)
