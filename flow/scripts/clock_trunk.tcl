# Core clock tree

# Set the tree's cells and limits
set ::cfm_tree_fanout 8
set ::cfm_tree_split_fanout 4
# Add levels until a last-level region averages this many sinks
set ::cfm_tree_region_sinks 32
set ::cfm_tree_leaf_cell sg13g2_buf_8
set ::cfm_tree_cell sg13g2_buf_16
set ::cfm_tree_pad_cell sg13g2_buf_2
# Keep a leaf group within this half-perimeter (um)
set ::cfm_tree_leaf_span 120.0
# Repeat nets whose farthest load lies beyond this (um)
set ::cfm_tree_repeat_span 700.0
# Keep buffers this far from a macro edge (um)
set ::cfm_tree_macro_gap 4.0

# Read the macro outlines and column channels
proc cfm_tree_floor {} {
  global cfm_tree_macros cfm_tree_channels cfm_tree_column_east cfm_tree_core
  set block [ord::get_db_block]
  set dbu [expr { double([$block getDbUnitsPerMicron]) }]
  set core [$block getCoreArea]
  set cfm_tree_core [list [expr { [$core xMin] / $dbu }] [expr { [$core yMin] / $dbu }] \
    [expr { [$core xMax] / $dbu }] [expr { [$core yMax] / $dbu }]]
  set cfm_tree_macros {}
  set column {}
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    set outline [list [expr { [$box xMin] / $dbu }] [expr { [$box yMin] / $dbu }] \
      [expr { [$box xMax] / $dbu }] [expr { [$box yMax] / $dbu }]]
    lappend cfm_tree_macros $outline
    # Take the macros on the core's west edge as the column
    if { [$box xMin] - [$core xMin] < 10 * $dbu } {
      lappend column $outline
    }
  }
  set cfm_tree_channels {}
  set cfm_tree_column_east [lindex $cfm_tree_core 0]
  set column [lsort -real -index 1 $column]
  foreach outline $column {
    set cfm_tree_column_east [expr { max($cfm_tree_column_east, [lindex $outline 2]) }]
  }
  for { set i 1 } { $i < [llength $column] } { incr i } {
    set bottom [lindex $column $i-1 3]
    set top [lindex $column $i 1]
    if { $top - $bottom > 10.0 } {
      lappend cfm_tree_channels [list $bottom $top]
    }
  }
  puts [format "Clock tree: memory column east edge %.2f um, %d channels" \
    $cfm_tree_column_east [llength $cfm_tree_channels]]
}

# Name the zone of a point, a channel or the open core
proc cfm_tree_zone { x y } {
  global cfm_tree_channels cfm_tree_column_east
  if { $x > $cfm_tree_column_east } {
    return open
  }
  set number 0
  set best 0
  set distance 1e9
  foreach channel $cfm_tree_channels {
    lassign $channel bottom top
    set d [expr { $y < $bottom ? $bottom - $y : ($y > $top ? $y - $top : 0.0) }]
    if { $d < $distance } {
      set distance $d
      set best $number
    }
    incr number
  }
  return channel$best
}

# Move a point out of the macros
proc cfm_tree_free_point { x y } {
  global cfm_tree_macros cfm_tree_macro_gap cfm_tree_core
  lassign $cfm_tree_core cx0 cy0 cx1 cy1
  set x [expr { min(max($x, $cx0 + 2.0), $cx1 - 2.0) }]
  set y [expr { min(max($y, $cy0 + 2.0), $cy1 - 2.0) }]
  foreach outline $cfm_tree_macros {
    lassign $outline x0 y0 x1 y1
    set x0 [expr { $x0 - $cfm_tree_macro_gap }]
    set y0 [expr { $y0 - $cfm_tree_macro_gap }]
    set x1 [expr { $x1 + $cfm_tree_macro_gap }]
    set y1 [expr { $y1 + $cfm_tree_macro_gap }]
    if { $x > $x0 && $x < $x1 && $y > $y0 && $y < $y1 } {
      # Leave by the nearest edge inside the core
      set moves {}
      if { $x0 > $cx0 } { lappend moves [list [expr { $x - $x0 }] $x0 $y] }
      if { $x1 < $cx1 } { lappend moves [list [expr { $x1 - $x }] $x1 $y] }
      if { $y0 > $cy0 } { lappend moves [list [expr { $y - $y0 }] $x $y0] }
      if { $y1 < $cy1 } { lappend moves [list [expr { $y1 - $y }] $x $y1] }
      lassign [lindex [lsort -real -index 0 $moves] 0] d x y
    }
  }
  return [list $x $y]
}

# Split items into balanced groups
# An item is {iterm x y}, in um, and a span limits a group's half-perimeter.
proc cfm_tree_groups { items limit { span 0 } } {
  set n [llength $items]
  if { $n <= 1 } {
    return [list $items]
  }
  set xs [lmap s $items { lindex $s 1 }]
  set ys [lmap s $items { lindex $s 2 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  if { $n <= $limit && ($span <= 0 || $width + $height <= $span) } {
    return [list $items]
  }
  set index [expr { $width >= $height ? 1 : 2 }]
  set sorted [lsort -real -index $index $items]
  set groups [expr { max(($n + $limit - 1) / $limit, 2) }]
  set first_groups [expr { $groups / 2 }]
  set first [expr { $n * $first_groups / $groups }]
  return [concat \
    [cfm_tree_groups [lrange $sorted 0 [expr { $first - 1 }]] $limit $span] \
    [cfm_tree_groups [lrange $sorted $first end] $limit $span]]
}

# Group the items of each zone apart
proc cfm_tree_by_zone { items grouping args } {
  set zones [dict create]
  foreach item $items {
    dict lappend zones [cfm_tree_zone [lindex $item 1] [lindex $item 2]] $item
  }
  set groups {}
  foreach zone [lsort [dict keys $zones]] {
    set groups [concat $groups [$grouping [dict get $zones $zone] {*}$args]]
  }
  return $groups
}

proc cfm_tree_zone_groups { items limit { span 0 } } {
  return [cfm_tree_by_zone $items cfm_tree_groups $limit $span]
}

proc cfm_tree_item { iterm } {
  set dbu [expr { double([[ord::get_db_block] getDbUnitsPerMicron]) }]
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    set box [[$iterm getInst] getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
  return [list $iterm [expr { $x / $dbu }] [expr { $y / $dbu }]]
}

# Move the item pins onto a new clock net
proc cfm_tree_net { name driver items } {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  $driver connect $net
  foreach item $items {
    set iterm [lindex $item 0]
    $iterm disconnect
    $iterm connect $net
  }
  return $net
}

# Insert a buffer ahead of a group
proc cfm_tree_buffer { master name items driver_net { place {} } } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set x [expr { [::tcl::mathop::+ {*}[lmap s $items { lindex $s 1 }]] / [llength $items] }]
  set y [expr { [::tcl::mathop::+ {*}[lmap s $items { lindex $s 2 }]] / [llength $items] }]
  if { [llength $place] == 2 } {
    lassign $place x y
  }
  # Move cross-zone buffers east of the column
  # A buffer whose pins lie in a channel and in another zone stands east of
  # the memory column, so that its wires cross no SRAM below the top layers.
  set zones [lsort -unique [lmap s $items { cfm_tree_zone [lindex $s 1] [lindex $s 2] }]]
  if { [llength $place] != 2 && [llength $zones] > 1 && [lsearch -glob $zones channel*] >= 0 } {
    set x [expr { $::cfm_tree_column_east + 2 * $::cfm_tree_macro_gap }]
  }
  lassign [cfm_tree_free_point $x $y] x y
  set inst [odb::dbInst_create $block $master $name]
  cfm_tree_net "${name}_net" [$inst findITerm X] $items
  [$inst findITerm A] connect $driver_net
  set half_width [expr { [[$inst getMaster] getWidth] / 2 }]
  set half_height [expr { [[$inst getMaster] getHeight] / 2 }]
  $inst setLocation [expr { round($x * $dbu) - $half_width }] [expr { round($y * $dbu) - $half_height }]
  $inst setPlacementStatus PLACED
  return [cfm_tree_item [$inst findITerm A]]
}

# List a clock net's loads
# The port's antenna diode is fixed at its pin and stays on the port's net.
proc cfm_tree_loads { net } {
  set items {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL" } {
      lappend items [cfm_tree_item $iterm]
    }
  }
  return $items
}

# Cut items into count-balanced parts
proc cfm_tree_split { items parts } {
  if { $parts <= 1 || [llength $items] <= 1 } {
    return [list $items]
  }
  # Cut between zones first
  set zones [dict create]
  foreach item $items {
    dict lappend zones [cfm_tree_zone [lindex $item 1] [lindex $item 2]] $item
  }
  if { [dict size $zones] > 1 } {
    set column {}
    set names [lsort [lmap name [dict keys $zones] { expr { $name eq "open" ? [continue] : $name } }]]
    if { [dict exists $zones open] } {
      foreach name $names {
        set column [concat $column [dict get $zones $name]]
      }
      return [cfm_tree_split_two $column [dict get $zones open] $parts]
    }
    # Cut the channels nearest half the count
    set total [llength $items]
    set best_cut 1
    set best_gap $total
    set count 0
    for { set i 0 } { $i < [llength $names] - 1 } { incr i } {
      incr count [llength [dict get $zones [lindex $names $i]]]
      set gap [expr { abs(2 * $count - $total) }]
      if { $gap < $best_gap } {
        set best_gap $gap
        set best_cut [expr { $i + 1 }]
      }
    }
    set low {}
    set high {}
    foreach name [lrange $names 0 [expr { $best_cut - 1 }]] {
      set low [concat $low [dict get $zones $name]]
    }
    foreach name [lrange $names $best_cut end] {
      set high [concat $high [dict get $zones $name]]
    }
    return [cfm_tree_split_two $low $high $parts]
  }
  set xs [lmap s $items { lindex $s 1 }]
  set ys [lmap s $items { lindex $s 2 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set index [expr { $width >= $height ? 1 : 2 }]
  set sorted [lsort -real -index $index $items]
  set first_parts [expr { $parts / 2 }]
  set first [expr { [llength $items] * $first_parts / $parts }]
  return [concat \
    [cfm_tree_split [lrange $sorted 0 [expr { $first - 1 }]] $first_parts] \
    [cfm_tree_split [lrange $sorted $first end] [expr { $parts - $first_parts }]]]
}

# Share parts between two sets by count
proc cfm_tree_split_two { first second parts } {
  set total [expr { [llength $first] + [llength $second] }]
  set first_parts [expr { round(double($parts) * [llength $first] / $total) }]
  set first_parts [expr { min(max($first_parts, 1), $parts - 1) }]
  return [concat [cfm_tree_split $first $first_parts] \
    [cfm_tree_split $second [expr { $parts - $first_parts }]]]
}

# Build one node above the gates
proc cfm_tree_node { items levels name driver_net { top 0 } } {
  global cfm_tree_fanout cfm_tree_cell cfm_tree_split_fanout
  set master [[ord::get_db] findMaster $cfm_tree_cell]
  set children {}
  set number 0
  if { $levels == 0 } {
    foreach group [cfm_tree_zone_groups $items $cfm_tree_fanout] {
      lappend children [cfm_tree_buffer $master "${name}_$number" $group $driver_net]
      incr number
    }
    if { [llength $children] > $cfm_tree_fanout } {
      error "clock tree: $name has [llength $children] leaf groups"
    }
  } else {
    if { $top } {
      set parts [cfm_tree_quadrants $items]
    } else {
      set parts [cfm_tree_split $items $cfm_tree_split_fanout]
    }
    foreach part $parts {
      lappend children [cfm_tree_node $part [expr { $levels - 1 }] "${name}_$number" $driver_net]
      incr number
    }
  }
  if { $top } {
    # Place the top 40 um south of the table SRAMs
    # At the core's centre the port's net to the top is routed round the
    # crowded corridor between the memory column and the table SRAMs.
    lassign $::cfm_tree_core x0 y0 x1 y1
    set y [expr { ($y0 + $y1) / 2 }]
    foreach outline $::cfm_tree_macros {
      if { [lindex $outline 0] > $::cfm_tree_column_east } {
        set y [expr { min($y, [lindex $outline 1] - 40.0) }]
      }
    }
    return [cfm_tree_buffer $master $name $children $driver_net [list [expr { ($x0 + $x1) / 2 }] $y]]
  }
  return [cfm_tree_buffer $master $name $children $driver_net]
}

# Cut the top's sinks into column and open halves
proc cfm_tree_quadrants { items } {
  lassign $::cfm_tree_core x0 y0 x1 y1
  set middle [expr { ($y0 + $y1) / 2 }]
  set parts [dict create]
  foreach item $items {
    lassign $item iterm x y
    set side [expr { $x > $::cfm_tree_column_east ? "open" : "column" }]
    set half [expr { $y < $middle ? "low" : "high" }]
    dict lappend parts $side$half $item
  }
  set result {}
  foreach key {columnlow columnhigh openlow openhigh} {
    if { [dict exists $parts $key] } {
      lappend result [dict get $parts $key]
    }
  }
  return $result
}

# Add repeaters on the upper levels
# Every load of a level gets the repeaters that its farthest load needs,
# so that each path from the port keeps the same number of buffers.
proc cfm_tree_repeat { port_buffer } {
  set block [ord::get_db_block]
  set dbu [expr { double([$block getDbUnitsPerMicron]) }]
  set master [[ord::get_db] findMaster $::cfm_tree_cell]
  set drivers [list $port_buffer]
  set level 0
  set added 0
  while { [llength $drivers] } {
    # Collect this level's loads in the tree
    set pairs {}
    set farthest 0.0
    set next {}
    foreach driver $drivers {
      set box [$driver getBBox]
      set x0 [expr { ([$box xMin] + [$box xMax]) / 2 / $dbu }]
      set y0 [expr { ([$box yMin] + [$box yMax]) / 2 / $dbu }]
      set net [[$driver findITerm X] getNet]
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        if { ![string match clktree* [$inst getName]] || [string match *leaf* [$inst getName]]
             || [string match *pad* [$inst getName]] } {
          continue
        }
        lassign [cfm_tree_item $iterm] iterm x1 y1
        set distance [expr { abs($x1 - $x0) + abs($y1 - $y0) }]
        set farthest [expr { max($farthest, $distance) }]
        lappend pairs [list $net $iterm $x0 $y0 $x1 $y1]
        lappend next $inst
      }
    }
    set count [expr { max(0, int(ceil($farthest / $::cfm_tree_repeat_span)) - 1) }]
    puts [format "Clock tree: level %d, %d nets to the next level, farthest load %.0f um, %d repeaters each" \
      $level [llength $pairs] $farthest $count]
    if { $count > 0 } {
      set number 0
      foreach pair $pairs {
        lassign $pair net iterm x0 y0 x1 y1
        set upright [expr { abs($y1 - $y0) }]
        set total [expr { $upright + abs($x1 - $x0) }]
        set items [list [cfm_tree_item $iterm]]
        for { set i $count } { $i >= 1 } { incr i -1 } {
          set along [expr { $total * $i / ($count + 1) }]
          if { $along <= $upright } {
            set x $x0
            set y [expr { $y0 + ($y1 >= $y0 ? $along : -$along) }]
          } else {
            set x [expr { $x0 + ($x1 >= $x0 ? 1 : -1) * ($along - $upright) }]
            set y $y1
          }
          set items [list [cfm_tree_buffer $master "clktree_repeat_${level}_${number}_$i" $items $net [list $x $y]]]
          incr added
        }
        incr number
      }
    }
    set drivers $next
    incr level
  }
  puts "Clock tree: $added repeaters"
}

proc cfm_build_core_tree { clock } {
  global cfm_tree_fanout cfm_tree_leaf_cell cfm_tree_cell cfm_tree_split_fanout cfm_tree_region_sinks
  set block [ord::get_db_block]
  set leaf_master [[ord::get_db] findMaster $cfm_tree_leaf_cell]
  set master [[ord::get_db] findMaster $cfm_tree_cell]
  set root_net [$block findNet $clock]
  cfm_tree_floor

  # Buffer each gate's register groups
  set leaves 0
  foreach inst [$block getInsts] {
    if { ![string match sg13g2_*lgcp_* [[$inst getMaster] getName]] } {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if { $net eq "NULL" } {
      continue
    }
    set loads [cfm_tree_loads $net]
    if { [llength $loads] == 0 } {
      continue
    }
    foreach group [cfm_tree_zone_groups $loads $cfm_tree_fanout $::cfm_tree_leaf_span] {
      cfm_tree_buffer $leaf_master "clktree_gate_leaf_$leaves" $group $net
      incr leaves
    }
  }
  puts "Clock tree: $leaves leaf buffers behind the clock gates"

  # Separate the gates from the ungated sinks
  set ungated {}
  set others {}
  foreach item [cfm_tree_loads $root_net] {
    set inst [[lindex $item 0] getInst]
    set name [[$inst getMaster] getName]
    if { [string match sg13g2_*lgcp_* $name] } {
      lappend others $item
    } else {
      lappend ungated $item
    }
  }
  # Buffer the ungated groups and SRAM clock pins
  # A small buffer ahead of each leaf buffer stands for the clock gate's delay.
  set pad_master [[ord::get_db] findMaster $::cfm_tree_pad_cell]
  set first $leaves
  set registers {}
  foreach item $ungated {
    if { [[[[lindex $item 0] getInst] getMaster] isBlock] } {
      set leaf [cfm_tree_buffer $leaf_master "clktree_sram_leaf_$leaves" [list $item] $root_net]
      lappend others [cfm_tree_buffer $pad_master "clktree_sram_pad_$leaves" [list $leaf] $root_net]
      incr leaves
    } else {
      lappend registers $item
    }
  }
  foreach group [cfm_tree_zone_groups $registers $cfm_tree_fanout $::cfm_tree_leaf_span] {
    set leaf [cfm_tree_buffer $leaf_master "clktree_leaf_$leaves" $group $root_net]
    lappend others [cfm_tree_buffer $pad_master "clktree_pad_$leaves" [list $leaf] $root_net]
    incr leaves
  }
  puts "Clock tree: [expr { $leaves - $first }] leaf buffers for [llength $ungated] ungated sinks"

  # Build the tree above the gates
  set levels 0
  set regions 1
  while { [llength $others] > $cfm_tree_region_sinks * $regions } {
    incr levels
    set regions [expr { $regions * $cfm_tree_split_fanout }]
  }
  set top [cfm_tree_node $others $levels clktree $root_net 1]
  puts "Clock tree: [llength $others] sinks above the gates, $levels levels of fanout $cfm_tree_split_fanout"

  # Drive the top from beside the port
  set dbu [expr { double([$block getDbUnitsPerMicron]) }]
  set port [lindex [$root_net getBTerms] 0]
  set box [$port getBBox]
  set port_item [list {} [expr { ([$box xMin] + [$box xMax]) / 2 / $dbu }] \
    [expr { ([$box yMin] + [$box yMax]) / 2 / $dbu }]]
  set root [cfm_tree_buffer $master clktree_port [list $top] $root_net]
  set root_inst [[lindex $root 0] getInst]
  lassign [cfm_tree_free_point [lindex $port_item 1] [lindex $port_item 2]] x y
  $root_inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
  cfm_tree_repeat $root_inst
  global_connect
}
