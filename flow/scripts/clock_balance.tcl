# Core clock balance

# Set the delay buffer and its limit
set ::cfm_balance_cell sg13g2_buf_2
set ::cfm_balance_limit 6
set ::cfm_balance_number 0

# Collect the sinks below a tree buffer
proc cfm_balance_sinks { inst } {
  set sinks {}
  set pending [list $inst]
  while { [llength $pending] } {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach output [$current getITerms] {
      if { ![$output isOutputSignal] } {
        continue
      }
      set net [$output getNet]
      if { $net eq "NULL" } {
        continue
      }
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          continue
        }
        set load [$iterm getInst]
        set master [[$load getMaster] getName]
        if { [string match sg13g2_buf_* $master] || [string match sg13g2_*lgcp_* $master] } {
          if { [[$iterm getMTerm] getName] in {A CLK} } {
            lappend pending $load
          }
        } elseif { [string match RM_IHPSG13_* $master] || [string match sg13g2_sdf* $master]
                   || [string match sg13g2_df* $master] || [string match sg13g2_dl* $master] } {
          # Take registers, latches and SRAMs, not antenna diodes
          lappend sinks $iterm
        }
      }
    }
  }
  return $sinks
}

# Read each sink's late arrival
proc cfm_balance_arrivals { sinks } {
  set arrivals {}
  foreach iterm $sinks {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  return $arrivals
}

proc cfm_balance_clock { window } {
  set block [ord::get_db_block]
  # Time the block first
  # Asking a pin's arrival of an unbuilt timing graph crashes the timer.
  report_worst_slack -max
  set dbu [$block getDbUnitsPerMicron]
  # Find the tree's last level
  set branches {}
  foreach inst [$block getInsts] {
    if { ![regexp {^clktree(_[0-9]+)+$} [$inst getName]] } {
      continue
    }
    # Look through the buffers of earlier rounds
    set last 1
    set nets [list [[$inst findITerm X] getNet]]
    while { [llength $nets] } {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          continue
        }
        set load [[$iterm getInst] getName]
        if { [regexp {^clktree(_[0-9]+)+$} $load] } {
          set last 0
        } elseif { [string match clkbalance_* $load] } {
          lappend nets [[[$iterm getInst] findITerm X] getNet]
        }
      }
    }
    if { $last } {
      lappend branches $inst
    }
  }
  if { [llength $branches] == 0 } {
    utl::error FLW 940 "Clock balance: no buffer of the tree's last level found"
  }
  set sinks [dict create]
  set latest 0.0
  set earliest 1e9
  foreach inst $branches {
    set below [cfm_balance_sinks $inst]
    dict set sinks [$inst getName] $below
    set arrivals [cfm_balance_arrivals $below]
    if { [llength $arrivals] } {
      set latest [expr { max($latest, [tcl::mathfunc::max {*}$arrivals]) }]
      set earliest [expr { min($earliest, [tcl::mathfunc::min {*}$arrivals]) }]
    }
  }
  set floor [expr { $latest - $window }]
  puts [format "Clock balance: %d branches, sinks from %.3f to %.3f ns, window %.3f ns" \
    [llength $branches] $earliest $latest $window]
  set master [[ord::get_db] findMaster $::cfm_balance_cell]
  set added 0
  set delayed 0
  foreach inst $branches {
    set below [dict get $sinks [$inst getName]]
    if { [llength $below] == 0 } {
      continue
    }
    set count 0
    set first [tcl::mathfunc::min {*}[cfm_balance_arrivals $below]]
    while { $count < $::cfm_balance_limit } {
      set arrivals [cfm_balance_arrivals $below]
      set low [tcl::mathfunc::min {*}$arrivals]
      set high [tcl::mathfunc::max {*}$arrivals]
      if { $low >= $floor } {
        break
      }
      # Insert one more buffer
      set input [$inst findITerm A]
      set net [$input getNet]
      lassign [$input getAvgXY] found x y
      # Pick a name that no earlier round took
      while { [$block findInst "clkbalance_$::cfm_balance_number"] ne "NULL" } {
        incr ::cfm_balance_number
      }
      set name "clkbalance_$::cfm_balance_number"
      set buffer [odb::dbInst_create $block $master $name]
      set new_net [odb::dbNet_create $block "${name}_net"]
      $new_net setSigType CLOCK
      $input disconnect
      $input connect $new_net
      [$buffer findITerm X] connect $new_net
      [$buffer findITerm A] connect $net
      $buffer setLocation [expr { $x - [[$buffer getMaster] getWidth] }] [expr { $y - [[$buffer getMaster] getHeight] / 2 }]
      $buffer setPlacementStatus PLACED
      incr added
      incr count
      set arrivals [cfm_balance_arrivals $below]
      # Take it out again if it is too late
      if { [tcl::mathfunc::max {*}$arrivals] > $latest } {
        $input disconnect
        [$buffer findITerm A] disconnect
        [$buffer findITerm X] disconnect
        $input connect $net
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $new_net
        incr added -1
        incr count -1
        break
      }
    }
    if { $count > 0 } {
      incr delayed
      set arrivals [cfm_balance_arrivals $below]
      puts [format "Clock balance: %s from %.3f to %.3f ns with %d buffers" [$inst getName] \
        $first [tcl::mathfunc::min {*}$arrivals] $count]
    }
  }
  global_connect
  set all {}
  dict for {name below} $sinks {
    set all [concat $all [cfm_balance_arrivals $below]]
  }
  puts [format "Clock balance: %d buffers before %d branches; sinks now from %.3f to %.3f ns" \
    $added $delayed [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all]]
}
