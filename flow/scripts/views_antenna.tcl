# Antenna figures of the abstract's pins

# Read the cells' pin antenna areas from LEF
proc cfm_cell_antenna_areas { paths } {
  set areas [dict create]
  foreach path $paths {
    set stream [open $path]
    set macro ""
    set pin ""
    while { [gets $stream line] >= 0 } {
      set words [regexp -all -inline {\S+} $line]
      switch -- [lindex $words 0] {
        MACRO { set macro [lindex $words 1]; set pin "" }
        PIN { if { $macro ne "" } { set pin [lindex $words 1] } }
        END {
          if { $pin ne "" && [lindex $words 1] eq $pin } {
            set pin ""
          } elseif { $macro ne "" && [lindex $words 1] eq $macro } {
            set macro ""
          }
        }
        ANTENNAGATEAREA - ANTENNADIFFAREA - ANTENNAPARTIALMETALAREA {
          if { $pin eq "" } {
            continue
          }
          set kind [dict get {ANTENNAGATEAREA gate ANTENNADIFFAREA diff ANTENNAPARTIALMETALAREA metal} \
            [lindex $words 0]]
          set key [list $macro $pin $kind]
          set value [lindex $words 1]
          # Keep each pin's largest figure
          if { ![dict exists $areas $key] || [dict get $areas $key] < $value } {
            dict set areas $key $value
            if { $kind eq "metal" } {
              dict set areas [list $macro $pin metal_layer] [lindex $words 3]
            }
          }
        }
      }
    }
    close $stream
  }
  return $areas
}

# Look up one cell pin's area
proc cfm_cell_area { areas iterm kind } {
  set key [list [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName] $kind]
  if { [dict exists $areas $key] } {
    return [dict get $areas $key]
  }
  return 0.0
}

# Collect the pieces of a net's routing
# A piece is {kind object rects} and a rect {level xmin ymin xmax ymax}.
# A via has a rect on each of its layers.
proc cfm_net_pieces { net } {
  set pieces {}
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    set walker [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set step [odb::new_dbWirePathShape]
    $walker begin $wire
    while { [$walker getNextPath $path] } {
      while { [$walker getNextShape $step] } {
        set shape [$step cget -shape]
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        if { [$shape isVia] } {
          set via [$shape getTechVia]
          if { $via eq "NULL" } {
            set via [$shape getVia]
          }
          set rects [list [list [[$via getBottomLayer] getRoutingLevel] {*}$box] \
                          [list [[$via getTopLayer] getRoutingLevel] {*}$box]]
          lappend pieces [list via NULL $rects]
        } else {
          lappend pieces [list wire NULL [list [list [[$shape getTechLayer] getRoutingLevel] {*}$box]]]
        }
      }
    }
    odb::delete_dbWirePathItr $walker
    odb::delete_dbWirePath $path
    odb::delete_dbWirePathShape $step
  }
  foreach iterm [$net getITerms] {
    set rects {}
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      if { [$layer getRoutingLevel] > 0 } {
        lappend rects [list [$layer getRoutingLevel] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
    lappend pieces [list iterm $iterm $rects]
  }
  foreach bterm [$net getBTerms] {
    set rects {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend rects [list [[$box getTechLayer] getRoutingLevel] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend pieces [list bterm $bterm $rects]
  }
  return $pieces
}

# Find a set's root
proc cfm_find { parents index } {
  upvar $parents parent
  while { $parent($index) != $index } {
    set parent($index) $parent($parent($index))
    set index $parent($index)
  }
  return $index
}

# Find the pieces reached up to a level
# The search starts from the ports unless roots are given. A via stands
# once both of its layers are made.
proc cfm_reached { pieces level { roots {} } } {
  set present {}
  foreach piece $pieces {
    set rects {}
    set whole 1
    foreach rect [lindex $piece 2] {
      if { [lindex $rect 0] <= $level } {
        lappend rects $rect
      } else {
        set whole 0
      }
    }
    if { [lindex $piece 0] eq "via" && !$whole } {
      set rects {}
    }
    lappend present $rects
  }
  set count [llength $pieces]
  for { set i 0 } { $i < $count } { incr i } {
    set parent($i) $i
  }
  for { set i 0 } { $i < $count } { incr i } {
    foreach a [lindex $present $i] {
      lassign $a la ax0 ay0 ax1 ay1
      for { set j [expr { $i + 1 }] } { $j < $count } { incr j } {
        foreach b [lindex $present $j] {
          lassign $b lb bx0 by0 bx1 by1
          if { $la == $lb && $ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1 } {
            set ri [cfm_find parent $i]
            set rj [cfm_find parent $j]
            if { $ri != $rj } {
              set parent($ri) $rj
            }
          }
        }
      }
    }
  }
  if { [llength $roots] == 0 } {
    for { set i 0 } { $i < $count } { incr i } {
      if { [lindex $pieces $i 0] eq "bterm" } {
        lappend roots $i
      }
    }
  }
  set root_sets {}
  foreach i $roots {
    if { [llength [lindex $present $i]] > 0 } {
      lappend root_sets [cfm_find parent $i]
    }
  }
  set reached {}
  for { set i 0 } { $i < $count } { incr i } {
    if { [llength [lindex $present $i]] > 0 && [cfm_find parent $i] in $root_sets } {
      lappend reached $i
    }
  }
  return $reached
}

# Format a pin's antenna lines
proc cfm_pin_antenna_lines { pin_areas } {
  set lines {}
  foreach kind {metal diff gate} keyword {ANTENNAPARTIALMETALAREA ANTENNADIFFAREA ANTENNAGATEAREA} {
    if { $kind eq "gate" && [llength [dict get $pin_areas gate]] > 0 } {
      lappend lines "    ANTENNAMODEL OXIDE1 ;"
    }
    foreach {layer value} [dict get $pin_areas $kind] {
      set indent [expr { $kind eq "gate" ? "      " : "    " }]
      lappend lines [format "%s%s %.4f LAYER %s ;" $indent $keyword $value $layer]
    }
  }
  return $lines
}

# Sum what a port reaches on each layer
# The result holds pin_areas, pieces, whole, gate, diff, first_gate,
# first_diode and first_gates. The first levels are the lowest that reach
# a gate and a diffusion over 0.16 um2.
proc cfm_port_reach { bterm areas top_level } {
  set tech [ord::get_db_tech]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set pieces [cfm_net_pieces [$bterm getNet]]
  set pin_level $top_level
  foreach piece $pieces {
    if { [lindex $piece 0] eq "bterm" } {
      foreach rect [lindex $piece 2] {
        set pin_level [expr { min($pin_level, [lindex $rect 0]) }]
      }
    }
  }
  set pin_areas [dict create metal {} diff {} gate {}]
  set first_gate ""
  set first_diode ""
  set first_gates {}
  set gate 0.0
  set diff 0.0
  for { set level $pin_level } { $level <= $top_level } { incr level } {
    set layer_name [[$tech findRoutingLayer $level] getName]
    set gate 0.0
    set diff 0.0
    set metal 0.0
    set gates {}
    foreach index [cfm_reached $pieces $level] {
      lassign [lindex $pieces $index] kind object rects
      if { $kind eq "iterm" } {
        if { [$object getIoType] eq "INPUT" && [cfm_cell_area $areas $object gate] > 0 } {
          set gate [expr { $gate + [cfm_cell_area $areas $object gate] }]
          lappend gates $object
        }
        set diff [expr { $diff + [cfm_cell_area $areas $object diff] }]
      } elseif { $kind eq "wire" } {
        lassign [lindex $rects 0] rect_level x0 y0 x1 y1
        if { $rect_level == $level } {
          set metal [expr { $metal + double($x1 - $x0) * ($y1 - $y0) / $dbu / $dbu }]
        }
      }
    }
    if { $metal > 0 } { dict lappend pin_areas metal $layer_name $metal }
    if { $diff > 0 } { dict lappend pin_areas diff $layer_name $diff }
    if { $gate > 0 } { dict lappend pin_areas gate $layer_name $gate }
    if { $gate > 0 && $first_gate eq "" } {
      set first_gate $level
      set first_gates $gates
    }
    if { $diff > 0.16 && $first_diode eq "" } { set first_diode $level }
  }
  return [dict create pin_areas $pin_areas pieces $pieces whole [llength [cfm_reached $pieces $top_level]] \
    gate $gate diff $diff first_gate $first_gate first_diode $first_diode first_gates $first_gates]
}

# Check and write the abstract's figures
proc cfm_annotate_lef { lef cell_lefs } {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set areas [cfm_cell_antenna_areas $cell_lefs]
  set top_level [[$tech findLayer $::env(VIEWS_TOP_LAYER)] getRoutingLevel]

  set figures [dict create]
  set errors {}
  set exposed {}
  foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] in {POWER GROUND} } {
      continue
    }
    set name [$bterm getName]
    set reach [cfm_port_reach $bterm $areas $top_level]
    dict with reach {}
    # Require the whole net at the top layer
    if { $whole != [llength $pieces] } {
      lappend errors "$name does not reach [expr { [llength $pieces] - $whole }] pieces of its net"
    }
    set direction [$bterm getIoType]
    if { $direction eq "INPUT" } {
      if { $diff <= 0.16 } {
        lappend errors "$name reaches no diode"
      } elseif { $first_gate ne "" && $first_diode > $first_gate } {
        lappend exposed "$name (gate on [[$tech findRoutingLayer $first_gate] getName],\
          diode on [[$tech findRoutingLayer $first_diode] getName])"
        lappend errors "$name reaches a gate on a lower layer than its diode"
      }
    } elseif { $diff <= 0 } {
      lappend errors "$name reaches no driver"
    }
    dict set figures $name [cfm_pin_antenna_lines $pin_areas]
  }

  # Write the figures into the abstract's pins
  set stream [open $lef]
  set text [split [read $stream] "\n"]
  close $stream
  set output {}
  set pin ""
  set done 0
  foreach line $text {
    lappend output $line
    set words [regexp -all -inline {\S+} $line]
    if { [lindex $words 0] eq "PIN" } {
      set pin [lindex $words 1]
    } elseif { [lindex $words 0] eq "END" } {
      set pin ""
    } elseif { $pin ne "" && [lindex $words 0] eq "USE" && [dict exists $figures $pin] } {
      lappend output {*}[dict get $figures $pin]
      dict unset figures $pin
      incr done
    }
  }
  foreach name [dict keys $figures] {
    lappend errors "$name has no pin in the abstract"
  }
  set stream [open $lef w]
  puts -nonewline $stream [join $output "\n"]
  close $stream

  puts "Antenna figures: $done pins"
  puts "Antenna figures: [llength $exposed] input pins reach a gate on a lower layer than their diode"
  foreach entry $exposed {
    puts "  $entry"
  }
  if { [llength $errors] > 0 } {
    foreach entry $errors {
      puts "Antenna figures: $entry"
    }
    puts "CHECK FAIL antenna-figures: [llength $errors] pins failed, first [lindex $errors 0]"
    error "antenna figures: [llength $errors] pins failed"
  }
  puts "CHECK PASS antenna-figures"
}
