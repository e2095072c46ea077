# Input port cells at the pins

source $::env(CFM_ROOT)/flow/scripts/floorplan_plan.tcl

# The flow sources this script inside a procedure, so the state shared with
# the procedures below is global.
global block dbu diode_master buffer_master rows taken clock_ports buffers diodes kept_insts kept_nets
set kept_insts {}
set kept_nets {}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set buffer_master [[ord::get_db] findMaster $::cfm::port_buffer]
lassign [::cfm::core_box] core_x0 core_y0 core_x1 core_y1

# rows as {y x0 x1 site orient row}, south first
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
}
set rows [lsort -integer -index 0 [lsort -integer -index 1 $rows]]

# cells placed so far, per row index, as {x0 x1}
set taken [dict create]

proc row_free { index x0 x1 } {
  global rows taken
  lassign [lindex $rows $index] y left right
  if { $x0 < $left || $x1 > $right } {
    return 0
  }
  if { [dict exists $taken $index] } {
    foreach span [dict get $taken $index] {
      lassign $span a b
      if { $x0 < $b && $x1 > $a } {
        return 0
      }
    }
  }
  return 1
}

proc place_fixed { inst index x } {
  global rows taken
  lassign [lindex $rows $index] y left right site orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  dict lappend taken $index [list $x [expr { $x + [[$inst getMaster] getWidth] }]]
}

# the rows that a south pin's cells may stand in: those that cover its x,
# nearest the edge first
proc south_rows { x } {
  global rows
  set found {}
  for { set index 0 } { $index < [llength $rows] && [llength $found] < $::cfm::port_rows } { incr index } {
    lassign [lindex $rows $index] y left right
    if { $x >= $left && $x < $right } {
      lappend found $index
    }
  }
  return $found
}

# place a cell over x in the first of the rows where it fits, centred on x
# or up to three sites aside
proc place_over { inst x candidates } {
  global rows
  set width [[$inst getMaster] getWidth]
  foreach index $candidates {
    lassign [lindex $rows $index] y left right site
    set ideal [expr { $left + int(floor(double($x - $width / 2 - $left) / $site)) * $site }]
    foreach shift {0 -1 1 -2 2 -3 3} {
      set x0 [expr { $ideal + $shift * $site }]
      if { [row_free $index $x0 [expr { $x0 + $width }]] } {
        place_fixed $inst $index $x0
        return $index
      }
    }
  }
  utl::error FLW 910 "No room at the pin for [$inst getName]"
}

# place a cell in a row at the first free place from the west end
proc place_from_west { inst index } {
  global rows
  lassign [lindex $rows $index] y left right site
  set width [[$inst getMaster] getWidth]
  for { set x0 $left } { $x0 + $width <= $right } { incr x0 $site } {
    if { [row_free $index $x0 [expr { $x0 + $width }]] } {
      place_fixed $inst $index $x0
      return
    }
  }
  utl::error FLW 911 "No room at the pin for [$inst getName]"
}

# the clock ports, whose first buffer is the clock tree's
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

# input ports, south pins west to east, then west pins south to north
set south {}
set west {}
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
  if { [$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
  set y [expr { ([$pin yMin] + [$pin yMax]) / 2 }]
  if { [$pin yMin] == [$die yMin] } {
    lappend south [list $x $bterm]
  } elseif { [$pin xMin] == [$die xMin] } {
    lappend west [list $y $bterm]
  } else {
    utl::error FLW 912 "Input [$bterm getName] is on neither the south nor the west edge"
  }
}

set buffers 0
set diodes 0
proc port_cells { bterm } {
  global block diode_master buffer_master clock_ports buffers diodes kept_insts kept_nets
  set name [$bterm getName]
  set tag [string map {[ _ ] _} $name]
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  set diode [odb::dbInst_create $block $diode_master "port_diode_$tag"]
  lappend kept_insts $diode
  incr diodes

  # A clock port's diode joins its net once the tree is built
  # (clock_repair.tcl), since the tree builder takes every load of the
  # clock's net, and its first buffer is the tree's.
  if { $name in $clock_ports } {
    return [list $diode]
  }
  [$diode findITerm A] connect $net

  # An input that the RTL leaves unused gets a buffer only if scan
  # stitching will load it.
  set loads [llength [$net getITerms]]
  if { $loads == 1 && ![string match scan_in* $name] } {
    return [list $diode]
  }
  set buffer [odb::dbInst_create $block $buffer_master "port_buffer_$tag"]
  set buffered [odb::dbNet_create $block "${tag}_port"]
  foreach iterm [$net getITerms] {
    if { [$iterm getInst] ne $diode } {
      $iterm disconnect
      $iterm connect $buffered
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $buffered
  lappend kept_insts $buffer
  lappend kept_nets $net
  incr buffers
  return [list $diode $buffer]
}

# South pins: the diode in the row nearest the edge, the buffer in a row
# beyond it, each over the pin.
foreach item [lsort -integer -index 0 $south] {
  lassign $item x bterm
  lassign [port_cells $bterm] diode buffer
  set candidates [south_rows $x]
  set row [place_over $diode $x $candidates]
  if { $buffer ne "" } {
    place_over $buffer $x [lrange $candidates [expr { [lsearch $candidates $row] + 1 }] end]
  }
}

# West pins: in the pin's row, from the edge inward, the diode then the buffer.
foreach item [lsort -integer -index 0 $west] {
  lassign $item y bterm
  set index -1
  set core_left [[$block getCoreArea] xMin]
  for { set i 0 } { $i < [llength $rows] } { incr i } {
    lassign [lindex $rows $i] row_y left
    if { $left <= $core_left && $y >= $row_y && $y < $row_y + [$diode_master getHeight] } {
      set index $i
    }
  }
  if { $index < 0 } {
    utl::error FLW 913 "No row at the edge beside [$bterm getName]"
  }
  foreach inst [port_cells $bterm] {
    place_from_west $inst $index
  }
}

# supplies, and no later step may move, size or remove these cells or
# buffer the port's net
# The global connections skip cells that are not to be touched, so these
# are joined to the supply nets here.
foreach supply {{VDD POWER} {VSS GROUND}} {
  lassign $supply name type
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block $name]
    $net setSpecial
    $net setSigType $type
  }
  foreach inst $kept_insts {
    foreach iterm [$inst getITerms] {
      if { [[$iterm getMTerm] getSigType] eq $type } {
        $iterm connect $net
        $iterm setSpecial
      }
    }
  }
}
foreach inst $kept_insts {
  $inst setDoNotTouch 1
}
foreach net $kept_nets {
  $net setDoNotTouch 1
}
puts "Port cells: $diodes diodes and $buffers buffers fixed at the input pins"
