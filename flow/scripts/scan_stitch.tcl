# Scan chains stitched by location

# Remove the channel mouths' placeholders (mouth_hold.tcl)
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match cfm_mouth_* [$inst getName]] } {
    odb::dbInst_destroy $inst
    incr released
  }
}
puts "Channel mouths: $released placeholders removed"


set block [ord::get_db_block]
set chain_count 8
set band_height 40.0
set dbu [$block getDbUnitsPerMicron]

# the pin that drives a net, as an iterm or a port name
proc net_driver { net } {
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [list cell $iterm]
    }
  }
  return {none {}}
}

# the clock port behind a clock pin, through buffers, inverters and gates
proc clock_root { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $net ne "NULL" && $depth < 64 } { incr depth } {
    lassign [net_driver $net] kind driver
    if { $kind ne "cell" } {
      return $driver
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if { $input eq "NULL" } {
      set input [$inst findITerm A]
    }
    if { $input eq "NULL" } {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# the net that an input port drives, behind its port buffer if it has one
proc scan_input_net { name } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  # the port's antenna diode is not a load
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL" } {
      lappend loads $iterm
    }
  }
  if { [llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getName] eq "A" } {
    set buffer [[lindex $loads 0] getInst]
    set output [$buffer findITerm X]
    if { $output ne "NULL" && [string match *buf* [[$buffer getMaster] getName]] } {
      if { [$output getNet] eq "NULL" } {
        $output connect [odb::dbNet_create $block "[$buffer getName]_out"]
      }
      return [$output getNet]
    }
  }

  # buffer a port that the flow left bare, since the RTL gave it no load
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  regexp {^(\w+)\[(\d+)\]$} $name -> port bit
  set buffer [new_inst sg13g2_buf_2 "${port}_buffer_$bit" [$pin_box xMin] [$pin_box yMax]]
  [$buffer findITerm A] connect $net
  set buffered_net [odb::dbNet_create $block "${port}_buffered_$bit"]
  [$buffer findITerm X] connect $buffered_net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered_net
  }
  return $buffered_net
}

# remove the buffers and ties that drove only a net that lost its loads
proc remove_dangling { net } {
  while { $net ne "NULL" && ![llength [$net getBTerms]] } {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        incr loads
      } elseif { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $loads } {
      return
    }
    odb::dbNet_destroy $net
    if { $driver eq "" } {
      return
    }
    set input [$driver findITerm A]
    set net [expr { $input eq "NULL" ? "NULL" : [$input getNet] }]
    odb::dbInst_destroy $driver
  }
}

proc new_inst { master_name name x y } {
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# collect the scan flip-flops with their clock and place
set flops {}
set domain [dict create]
foreach inst [$block getInsts] {
  if { [$inst findITerm SCD] eq "NULL" } {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if { $root ni {clk_core pclk} } {
    utl::error FLW 910 "Scan flip-flop [$inst getName] is clocked from '$root'"
  }
  dict set domain $inst $root
  lappend flops $inst
}

# keep shift-register pairs together, so that a synchronizer's first stage
# shifts straight into its second stage and never ends a chain
set next [dict create]
set has_previous [dict create]
foreach inst $flops {
  set q_net [[$inst findITerm Q] getNet]
  if { $q_net eq "NULL" } {
    continue
  }
  set sinks {}
  foreach iterm [$q_net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend sinks $iterm
    }
  }
  if { [llength $sinks] != 1 || [llength [$q_net getBTerms]] } {
    continue
  }
  set sink [lindex $sinks 0]
  set follower [$sink getInst]
  if { [[$sink getMTerm] getName] eq "D" && [dict exists $domain $follower]
       && [dict get $domain $follower] eq [dict get $domain $inst]
       && ![dict exists $has_previous $follower] && $follower ne $inst } {
    dict set next $inst $follower
    dict set has_previous $follower 1
  }
}
set strings {}
set visited [dict create]
foreach inst $flops {
  if { [dict exists $has_previous $inst] } {
    continue
  }
  set string {}
  for { set member $inst } { $member ne "" } {} {
    lappend string $member
    dict set visited $member 1
    set member [expr { [dict exists $next $member] ? [dict get $next $member] : "" }]
  }
  lappend strings $string
}
foreach inst $flops {
  if { ![dict exists $visited $inst] } {
    lappend strings [list $inst]
  }
}

# order the strings on a serpentine over horizontal bands
set keyed {}
foreach string $strings {
  lassign [[lindex $string 0] getLocation] x y
  set band [expr { int($y / ($band_height * $dbu)) }]
  set along [expr { $band % 2 ? -$x : $x }]
  lappend keyed [list $band $along $string]
}
set ordered {}
foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
  lappend ordered [lindex $item 2]
}

# cut into chains of equal length at string boundaries
set total [llength $flops]
set chains {}
set chain {}
set done 0
foreach string $ordered {
  set target [expr { double($total) * ([llength $chains] + 1) / $chain_count }]
  if { [llength $chain] && [llength $chains] < $chain_count - 1
       && abs($done + [llength $string] - $target) > abs($done - $target) } {
    lappend chains $chain
    set chain {}
  }
  lappend chain {*}$string
  incr done [llength $string]
}
lappend chains $chain

# stitch each chain: core flops, then its pclk flops as one run, then the
# rest, with a lockup latch where the clock changes
set tie_master sg13g2_tiehi
set lockups 0
for { set index 0 } { $index < $chain_count } { incr index } {
  set members [lindex $chains $index]
  set core {}
  set apb {}
  set split -1
  foreach inst $members {
    if { [dict get $domain $inst] eq "pclk" } {
      if { $split < 0 } {
        set split [llength $core]
      }
      lappend apb $inst
    } else {
      lappend core $inst
    }
  }
  if { [llength $apb] } {
    set split [expr { max(1, min($split, [llength $core] - 1)) }]
    set members [concat [lrange $core 0 [expr { $split - 1 }]] $apb [lrange $core $split end]]
  }
  lset chains $index $members

  # scan input
  [[lindex $members 0] findITerm SCD] connect [scan_input_net "scan_in\[$index\]"]

  # links, with a lockup latch on the launching clock where the clock changes
  for { set position 1 } { $position < [llength $members] } { incr position } {
    set from [lindex $members [expr { $position - 1 }]]
    set to [lindex $members $position]
    set q_net [[$from findITerm Q] getNet]
    if { $q_net eq "NULL" } {
      set q_net [odb::dbNet_create $block "[$from getName].scan_q"]
      [$from findITerm Q] connect $q_net
    }
    if { [dict get $domain $from] eq [dict get $domain $to] } {
      [$to findITerm SCD] connect $q_net
      continue
    }
    lassign [$from getLocation] x y
    set name "scan_lockup_${index}_$lockups"
    set latch [new_inst sg13g2_dllrq_1 $name $x $y]
    set tie [new_inst $tie_master "${name}_tie" $x $y]
    set tie_net [odb::dbNet_create $block "${name}_reset_n"]
    [$tie findITerm L_HI] connect $tie_net
    [$latch findITerm RESET_B] connect $tie_net
    [$latch findITerm D] connect $q_net
    [$latch findITerm GATE_N] connect [[$from findITerm CLK] getNet]
    set latch_net [odb::dbNet_create $block "${name}_q"]
    [$latch findITerm Q] connect $latch_net
    [$to findITerm SCD] connect $latch_net
    incr lockups
  }

  # scan output: drop the RTL's tie-off and buffer the last flip-flop to the port
  set bterm [$block findBTerm "scan_out\[$index\]"]
  set old_net [$bterm getNet]
  $bterm disconnect
  remove_dangling $old_net
  set out_net [odb::dbNet_create $block "scan_out_chain_$index"]
  $bterm connect $out_net
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set buffer [new_inst sg13g2_buf_2 "scan_out_buffer_$index" [$pin_box xMin] [$pin_box yMax]]
  [$buffer findITerm A] connect [[[lindex $members end] findITerm Q] getNet]
  [$buffer findITerm X] connect $out_net
}

# supplies of the new cells
global_connect

# report the chains
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set lengths {}
for { set index 0 } { $index < $chain_count } { incr index } {
  set members [lindex $chains $index]
  lappend lengths [llength $members]
  puts $report "chain $index length [llength $members] first [[lindex $members 0] getName] last [[lindex $members end] getName]"
}
close $report
puts "Scan: [llength $flops] flip-flops in $chain_count chains of $lengths, $lockups lockup latches"
