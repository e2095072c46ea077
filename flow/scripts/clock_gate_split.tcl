# Clock gate split

# Group up to 8 sinks within 120 um
set cfm_gate_group 8
set cfm_gate_span 120.0

# Halve the sinks into compact groups
# A sink is {iterm x y}, in um.
proc cfm_gate_groups { sinks limit span } {
  set xs [lmap s $sinks { lindex $s 1 }]
  set ys [lmap s $sinks { lindex $s 2 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  if { [llength $sinks] <= 1 || ([llength $sinks] <= $limit && $width + $height <= $span) } {
    return [list $sinks]
  }
  set index [expr { $width >= $height ? 1 : 2 }]
  set sorted [lsort -real -index $index $sinks]
  set half [expr { [llength $sorted] / 2 }]
  return [concat \
    [cfm_gate_groups [lrange $sorted 0 [expr { $half - 1 }]] $limit $span] \
    [cfm_gate_groups [lrange $sorted $half end] $limit $span]]
}

# Clone each gate for its groups
proc cfm_split_clock_gates { limit span } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set gates {}
  foreach inst [$block getInsts] {
    if { [string match sg13g2_*lgcp_* [[$inst getMaster] getName]] } {
      lappend gates $inst
    }
  }
  set clones 0
  foreach gate $gates {
    set output [$gate findITerm GCLK]
    set net [$output getNet]
    set sinks {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
    }
    if { [llength $sinks] == 0 } {
      continue
    }
    # Keep each group in one zone
    set groups [cfm_tree_by_zone $sinks cfm_gate_groups $limit $span]
    set master [$gate getMaster]
    set number 0
    foreach group $groups {
      if { $number == 0 } {
        # Keep the first group on the gate
        set clone $gate
      } else {
        set clone [odb::dbInst_create $block $master "[$gate getName]_split$number"]
        foreach iterm [$gate getITerms] {
          set name [[$iterm getMTerm] getName]
          set input_net [$iterm getNet]
          if { $name eq "GCLK" || $input_net eq "NULL" || [$input_net isSpecial] } {
            continue
          }
          [$clone findITerm $name] connect $input_net
        }
        cfm_tree_net "[$net getName]_split$number" [$clone findITerm GCLK] $group
        incr clones
      }
      set x [expr { [tcl::mathfunc::round [expr { [::tcl::mathop::+ {*}[lmap s $group { lindex $s 1 }]] / [llength $group] * $dbu }]] }]
      set y [expr { [tcl::mathfunc::round [expr { [::tcl::mathop::+ {*}[lmap s $group { lindex $s 2 }]] / [llength $group] * $dbu }]] }]
      $clone setLocation $x $y
      $clone setPlacementStatus PLACED
      incr number
    }
    puts [format "Clock gate split: %s, %d sinks in %d groups" [$gate getName] [llength $sinks] [llength $groups]]
  }
  puts "Clock gate split: [llength $gates] gates, $clones clones"
}

cfm_split_clock_gates $cfm_gate_group $cfm_gate_span
global_connect

# Legalize the clones and buffer the enables
detailed_placement
estimate_parasitics -placement
repair_design_helper
detailed_placement
check_placement -verbose
