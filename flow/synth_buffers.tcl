# Buffer chains from synthesis, removed before placement
#
# ABC's script ends with its buffering (buffer -c), which splits a net of more than ten
# loads into a chain: each stage drives ten loads and the next stage. On the routed
# database of run seventh-route the worst setup paths ran through such chains: nine
# stages on u_prefetch/head[0] (357 ps) and four on the weight unit's det_exponent_s16
# (253 ps). The placement repair, the repair after the tree and the ECO kept them as
# chains. Here the buffers of every such tree go, and the design repair after global
# placement buffers each net again from its placed loads.
#
# A tree is a net that no synthesis buffer drives, with the synthesis buffers below it.
# Only trees of at most SYNTH_BUFFER_MAX_SINKS loads are removed: with every buffer gone,
# or the arithmetic units' trees of up to 600 loads, the resizer spent over 20 minutes in
# one net's parasitics (earlier runs). Nets of ports, clocks and the clock wrappers keep
# their buffers. A synthesis buffer is a BUF cell whose instance name is one that
# synthesis numbered (_123_); the RTL's own cells have names of their own.

set max_sinks [expr {[info exists ::env(SYNTH_BUFFER_MAX_SINKS)] ? $::env(SYNTH_BUFFER_MAX_SINKS) : 128}]
set block [ord::get_db_block]

proc synth_buffer {inst} {
  if {$inst eq "NULL"} {
    return 0
  }
  set name [$inst getName]
  set tail [lindex [split $name /.] end]
  return [expr {[string match BUF* [[$inst getMaster] getName]] && [regexp {^_[0-9]+_$} $tail]
                && ![$inst isDoNotTouch]}]
}

proc net_driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc buffer_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc plain_net {net} {
  return [expr {$net ne "NULL" && [llength [$net getBTerms]] == 0
                && [$net getSigType] eq "SIGNAL" && ![$net isSpecial]}]
}

# Walks a tree from its root net; returns {buffers sinks ok}
proc synth_tree {net} {
  set buffers {}
  set sinks 0
  set ok 1
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {![plain_net $net]} {
      set ok 0
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[synth_buffer $inst]} {
        lappend buffers $inst
        set output [buffer_output_net $inst]
        if {$output eq "NULL"} {
          set ok 0
        } else {
          lappend pending $output
        }
      } else {
        incr sinks
      }
    }
  }
  return [list $buffers $sinks $ok]
}

set removed {}
set trees 0
set kept_large 0
set kept_other 0
set largest 0
set stages_before 0
foreach inst [$block getInsts] {
  if {![synth_buffer $inst]} continue
  set input [[lindex [lmap iterm [$inst getITerms] \
    {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
  if {$input eq "NULL" || [synth_buffer [net_driver_inst $input]]} continue
  # Each root net once: its first buffer found starts the walk
  if {[info exists seen([$input getId])]} continue
  set seen([$input getId]) 1
  lassign [synth_tree $input] buffers sinks ok
  if {[llength $buffers] < 2} continue
  if {!$ok} {
    incr kept_other
  } elseif {$sinks > $max_sinks} {
    incr kept_large
  } else {
    incr trees
    set largest [expr {max($largest, $sinks)}]
    lappend removed {*}$buffers
  }
}
puts "Synthesis buffer trees: $trees of 2 or more buffers and at most $max_sinks loads, [llength $removed] buffers to remove (largest tree $largest loads); kept $kept_large larger trees and $kept_other on ports or special nets"
# remove_buffers with no instance removes every buffer in the design, so the list is
# checked to name exactly the chosen buffers first, and the count after it.
proc buffer_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match BUF* [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}
set before [buffer_count]
if {[llength $removed]} {
  set cells [lmap inst $removed {sta::find_instance [$inst getName]}]
  if {"NULL" in $cells || "" in $cells || [llength $cells] != [llength $removed]} {
    error "synthesis buffer trees: not every chosen buffer is found by name"
  }
  remove_buffers {*}$cells
}
set after [buffer_count]
puts "Synthesis buffer trees: [expr {$before - $after}] of [llength $removed] chosen buffers removed, $after buffers left in the design"
if {$before - $after > [llength $removed]} {
  error "synthesis buffer trees: [expr {$before - $after}] buffers removed, more than the [llength $removed] chosen"
}
