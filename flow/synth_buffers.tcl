# Buffer chains from synthesis on failing paths, removed so that the design repair
# buffers their nets again as trees from the placed loads
#
# ABC's script ends with its buffering (buffer -c), which splits a net of more than ten
# loads into a chain: each stage drives ten loads and the next stage. On the routed
# database of run seventh-route the worst setup paths ran through such chains: nine
# stages on u_prefetch/head[0] (357 ps) and four on the weight unit's det_exponent_s16
# (253 ps), which the placement repair, the repair after the tree and the ECO kept.
#
# A tree is a net that no synthesis buffer drives, with the synthesis buffers below it.
# A synthesis buffer is a BUF cell whose instance name synthesis numbered (_123_); the
# RTL's own cells, the clock wrappers among them, have names of their own. Removing the
# trees of up to 128 loads everywhere, before placement (run eighth-route), took the
# design repair 30 minutes and left setup worse after the tree; here only the trees on
# the failing paths go, after the placement, and only those of SYNTH_CHAIN_STAGES or
# more buffers and at most SYNTH_CHAIN_MAX_SINKS loads (flow/place_repair.tcl).

proc synth_buffer {inst} {
  if {$inst eq "NULL"} {
    return 0
  }
  set tail [lindex [split [$inst getName] /.] end]
  return [expr {[string match BUF* [[$inst getMaster] getName]] && [regexp {^_[0-9]+_$} $tail]
                && ![$inst isDoNotTouch]}]
}

proc synth_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc synth_pin_net {inst output} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] == $output && ([$iterm isInputSignal] || $output)} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc synth_plain_net {net} {
  return [expr {$net ne "NULL" && [llength [$net getBTerms]] == 0
                && [$net getSigType] eq "SIGNAL" && ![$net isSpecial]}]
}

# The root net of the tree that holds a synthesis buffer
proc synth_tree_root {inst} {
  set net [synth_pin_net $inst 0]
  while {$net ne "NULL" && [synth_buffer [synth_net_driver $net]]} {
    set net [synth_pin_net [synth_net_driver $net] 0]
  }
  return $net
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
    if {![synth_plain_net $net]} {
      set ok 0
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[synth_buffer $inst]} {
        lappend buffers $inst
        set output [synth_pin_net $inst 1]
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

proc synth_buffer_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match BUF* [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

# remove_buffers with no instance removes every buffer in the design, so the list is
# checked to name exactly the chosen buffers first, and the count after it.
proc synth_remove {buffers} {
  if {![llength $buffers]} {
    return 0
  }
  set cells [lmap inst $buffers {sta::find_instance [$inst getName]}]
  if {"NULL" in $cells || "" in $cells || [llength $cells] != [llength $buffers]} {
    error "synthesis chains: not every chosen buffer is found by name"
  }
  set before [synth_buffer_count]
  remove_buffers {*}$cells
  set removed [expr {$before - [synth_buffer_count]}]
  if {$removed > [llength $buffers]} {
    error "synthesis chains: $removed buffers removed, more than the [llength $buffers] chosen"
  }
  return $removed
}

# The trees on the worst failing setup paths, at most path_count endpoints
proc synth_chains_on_failing_paths {path_count min_stages max_sinks {slack_max 0}} {
  set roots [dict create]
  set paths 0
  foreach path [find_timing_paths -path_delay max -group_path_count $path_count \
                  -endpoint_path_count 1 -slack_max $slack_max] {
    incr paths
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst eq "NULL" || ![synth_buffer $inst]} continue
      set root [synth_tree_root $inst]
      if {$root ne "NULL"} {
        dict set roots [$root getName] $root
      }
    }
  }
  set chosen {}
  set trees 0
  set skipped 0
  dict for {name root} $roots {
    lassign [synth_tree $root] buffers sinks ok
    if {!$ok || [llength $buffers] < $min_stages || $sinks > $max_sinks} {
      incr skipped
      continue
    }
    incr trees
    lappend chosen {*}$buffers
  }
  puts "Synthesis chains: $paths failing paths pass through [dict size $roots] synthesis buffer trees;\
    $trees of $min_stages or more buffers and at most $max_sinks loads chosen ([llength $chosen] buffers),\
    $skipped kept"
  return $chosen
}
