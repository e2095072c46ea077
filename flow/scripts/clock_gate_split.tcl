# Clock gate split

# Synthesis gives one clock gate to each enable, however many registers it
# has, and the placer spreads an engine's registers over the SRAM channel
# and the logic column: one gate of engine 2 drives 538 registers over
# 1.3 x 1.3 mm. The tree builder grows a tree of its own below each gate,
# eight buffer levels deep, whose leaf nets joined registers up to 1.36 mm
# apart. Each gate is split here into clones, one for each compact group of
# its registers, and each clone is placed at its group's centre. The tree
# builder then reaches every clone from the core clock's own tree, and the
# tree below a clone stays local. Cloned gates keep their enable, test
# enable and clock inputs, so the function is unchanged.
#
# Groups come from halving a gate's sinks at the median of the longer side
# of their bounding box until a group has at most cfm_gate_group sinks and
# a half-perimeter of at most cfm_gate_span um.

# Groups of up to 32 sinks within 200 um gave 1,676 clones of the 80
# gates, with the tree builder's tree; a gate then drove up to four leaf
# buffers of the tree below it, and that stage took up to 0.43 ns at the
# slow corner with the cell's one drive strength. Groups of up to 8 within
# 120 um give about 2,900 clones, each of which drives one leaf buffer
# (clock_trunk.tcl). A group stays inside one zone of the core.
set cfm_gate_group 8
set cfm_gate_span 120.0

# sinks: list of {iterm x y}, in um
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
    # groups stay inside one zone of the core (clock_trunk.tcl)
    set groups [cfm_tree_by_zone $sinks cfm_gate_groups $limit $span]
    set master [$gate getMaster]
    set number 0
    foreach group $groups {
      if { $number == 0 } {
        # the gate itself keeps the first group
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

# legalize the gates, and buffer the enables that now fan out to the clones
detailed_placement
estimate_parasitics -placement
repair_design_helper
detailed_placement
check_placement -verbose
