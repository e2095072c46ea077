# Core clock lift and trim on the extraction

# The tree node of an instance name
proc cfm_trim_node { name } {
  return [regexp {^clktree(_[0-9]+)+$} $name]
}

# The clock input of a tree buffer or clock gate
proc cfm_trim_input { inst } {
  set iterm [$inst findITerm A]
  if { $iterm eq "NULL" } {
    set iterm [$inst findITerm CLK]
  }
  return $iterm
}

# The cell that drives a pin's net, or "" for a port
proc cfm_trim_driver { iterm } {
  if { $iterm eq "NULL" } {
    return ""
  }
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    return ""
  }
  foreach other [$net getITerms] {
    if { [$other isOutputSignal] } {
      return [$other getInst]
    }
  }
  return ""
}

# The loads of a cell's output, antenna diodes left out
proc cfm_trim_loads { inst } {
  set net [[$inst findITerm X] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] || [[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp" } {
      continue
    }
    lappend loads $iterm
  }
  return $loads
}

# Manhattan distance between two cells' origins, in um
proc cfm_trim_distance { a b } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr { double(abs($ax - $bx) + abs($ay - $by)) / $dbu }]
}

# A cell's delay from its clock input to its output, latest rise
proc cfm_trim_delay { inst } {
  set name [$inst getName]
  set pin [[[cfm_trim_input $inst] getMTerm] getName]
  set input [get_property [get_pins "$name/$pin"] arrival_max_rise]
  set output [get_property [get_pins "$name/X"] arrival_max_rise]
  return [expr { $output - $input }]
}

# The core clock's sinks with their latest arrival
proc cfm_trim_sinks { } {
  set sinks {}
  foreach pin [get_pins [all_registers -clock clk_core -clock_pins]] {
    lappend sinks [list [sta::sta_to_db_pin $pin] [get_property $pin arrival_max_rise]]
  }
  return $sinks
}

# Lift the late tree nodes one level
# A register later than the target, less the delay of the balance buffers
# on its way, is late by the tree as it was built. On its way down from the
# port, the first tree node whose parent node drives more than one load and
# whose grandparent stands no farther from it than its parent is taken off
# its parent's net and joined to its grandparent's: it skips one buffer and
# the rest of its parent's net.
proc cfm_clock_lift { target } {
  # Asking a pin's arrival of an unbuilt timing graph crashes the timer.
  report_worst_slack -max
  set moves [dict create]
  set late 0
  foreach sink [cfm_trim_sinks] {
    lassign $sink iterm arrival
    if { $arrival <= $target } {
      continue
    }
    set path {}
    set balance 0.0
    set inst [cfm_trim_driver $iterm]
    while { $inst ne "" } {
      lappend path $inst
      if { [string match clkbalance_* [$inst getName]] } {
        set balance [expr { $balance + [cfm_trim_delay $inst] }]
      }
      set inst [cfm_trim_driver [cfm_trim_input $inst]]
    }
    if { $arrival - $balance <= $target } {
      continue
    }
    incr late
    set path [lreverse $path]
    for { set i 2 } { $i < [llength $path] } { incr i } {
      set node [lindex $path $i]
      set parent [lindex $path [expr { $i - 1 }]]
      set grand [lindex $path [expr { $i - 2 }]]
      if { ![cfm_trim_node [$node getName]] || ![cfm_trim_node [$parent getName]]
           || ![string match clktree* [$grand getName]] || [llength [cfm_trim_loads $parent]] < 2 } {
        continue
      }
      if { [cfm_trim_distance $grand $node] <= [cfm_trim_distance $parent $node] } {
        dict set moves [$node getName] [list $node $parent $grand]
        break
      }
    }
  }
  puts [format "Clock lift: %d registers later than %.3f ns by the tree as built, %d nodes to lift" \
    $late $target [dict size $moves]]
  dict for {name move} $moves {
    lassign $move node parent grand
    set input [$node findITerm A]
    $input disconnect
    $input connect [[$grand findITerm X] getNet]
    puts [format "Clock lift: %s from %s to %s (%.0f um, was %.0f um)" $name [$parent getName] \
      [$grand getName] [cfm_trim_distance $grand $node] [cfm_trim_distance $parent $node]]
  }
}

# Trim the balance buffers of the late branches
# Each chain of balance buffers ahead of a branch whose latest register is
# later than the target loses buffers from its end until that register's
# arrival, less the delay of the buffers taken out, is within the target.
# The chains are trimmed from the port down, each on the arrivals that the
# chains above it leave.
proc cfm_clock_trim { target } {
  report_worst_slack -max
  set block [ord::get_db_block]
  set arrival [dict create]
  foreach sink [cfm_trim_sinks] {
    lassign $sink iterm time
    dict set arrival [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $time
  }
  # find each chain's last buffer and its depth below the port
  set chains {}
  foreach inst [$block getInsts] {
    if { ![string match clkbalance_* [$inst getName]] } {
      continue
    }
    set heads [lmap iterm [cfm_trim_loads $inst] { $iterm getInst }]
    if { [llength $heads] != 1 || [string match clkbalance_* [[lindex $heads 0] getName]] } {
      continue
    }
    set chain [list $inst]
    set above [cfm_trim_driver [$inst findITerm A]]
    while { $above ne "" && [string match clkbalance_* [$above getName]] } {
      lappend chain $above
      set above [cfm_trim_driver [$above findITerm A]]
    }
    set depth 0
    while { $above ne "" } {
      incr depth
      set above [cfm_trim_driver [cfm_trim_input $above]]
    }
    lappend chains [list $depth [lindex $heads 0] $chain]
  }
  set removed 0
  set trimmed 0
  foreach entry [lsort -integer -index 0 $chains] {
    lassign $entry depth head chain
    set names [lmap iterm [cfm_balance_sinks $head] { string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
    if { [llength $names] == 0 } {
      continue
    }
    set latest [tcl::mathfunc::max {*}[lmap name $names { dict get $arrival $name }]]
    set saved 0.0
    set count 0
    foreach buffer $chain {
      if { $latest - $saved <= $target } {
        break
      }
      set saved [expr { $saved + [cfm_trim_delay $buffer] }]
      # join the head to the buffer's input net and take the buffer out
      set output [[$buffer findITerm X] getNet]
      set net [[$buffer findITerm A] getNet]
      set input [cfm_trim_input $head]
      $input disconnect
      [$buffer findITerm A] disconnect
      [$buffer findITerm X] disconnect
      $input connect $net
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      incr count
    }
    if { $count == 0 } {
      continue
    }
    foreach name $names {
      dict set arrival $name [expr { [dict get $arrival $name] - $saved }]
    }
    incr removed $count
    incr trimmed
    puts [format "Clock trim: %s from %.3f to %.3f ns, %d of %d buffers taken out" [$head getName] \
      $latest [expr { $latest - $saved }] $count [llength $chain]]
  }
  set all [dict values $arrival]
  puts [format "Clock trim: %d buffers taken out before %d branches; sinks now estimated from %.3f to %.3f ns" \
    $removed $trimmed [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all]]
}

# The edits that the round's settings ask for
# CFM_ECO_CLOCK_LIFT and CFM_ECO_CLOCK_TRIM each give a target in ns; the
# lift runs first, the trim on the tree that it leaves.
proc cfm_clock_edit { } {
  if { [env_var_exists_and_non_empty CFM_ECO_CLOCK_LIFT] } {
    cfm_clock_lift $::env(CFM_ECO_CLOCK_LIFT)
  }
  if { [env_var_exists_and_non_empty CFM_ECO_CLOCK_TRIM] } {
    cfm_clock_trim $::env(CFM_ECO_CLOCK_TRIM)
  }
}
