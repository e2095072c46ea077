# Routing an ECO's changes on the routed block
#
# The ECO rounds (eco.tcl) and the SRAM diode round (eco_diodes.tcl) note
# every cell before they change the block, then legalize, route and fill
# what they changed here.

# each cell's master and place, to find what a change touches
proc cfm_eco_cells { } {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $cells
}

# legalize, route and fill what changed since cells_before was noted
proc cfm_eco_reroute { cells_before } {
  set block [ord::get_db_block]
  # legalize only new and resized cells
  # Unchanged cells are locked around detailed placement and released after
  # it, so that the repair disturbs no other routed cell.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]
         && [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # connect the changed nets and repair their antennas
  global_route -end_incremental
  repair_antennas -iterations 5 -ratio_margin 20

  # find the changed cells and their neighbours
  # A new cell that abuts an unchanged one can take the access point of its
  # pin, and the router then stops with DRT-1231 at that pin. Cells within
  # three sites of a changed cell, in its row or the next, count as changed
  # too.
  set changed {}
  set rows [dict create]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    set name [$inst getName]
    if { ![dict exists $cells_before $name]
         || [dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]] } {
      lappend changed $inst
    }
  }
  # A cell in the row above or below counts too: in the second round of
  # eco-5 a nand2 under a resized nand3 lost its output's access point.
  set site [[lindex [$block getRows] 0] getSite]
  set reach [expr { 3 * [$site getWidth] }]
  set row_height [$site getHeight]
  set near [dict create]
  foreach inst $changed {
    set box [$inst getBBox]
    foreach row_y [list [expr { [$box yMin] - $row_height }] [$box yMin] [expr { [$box yMin] + $row_height }]] {
      if { ![dict exists $rows $row_y] } {
        continue
      }
      foreach entry [dict get $rows $row_y] {
        lassign $entry left right other
        if { $right >= [$box xMin] - $reach && $left <= [$box xMax] + $reach } {
          dict set near [$other getName] $other
        }
      }
    }
  }

  # drop the wires of every net on those cells
  set touched [dict create]
  dict for {name inst} $near {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && ![$net isSpecial] } {
        dict set touched [$net getName] $net
      }
    }
  }
  # or of every signal net, where the round asks for it
  # In the second round of eco-5 the router stopped three times with
  # DRT-1231, a pin without access point, on _134886_/Y: a nand2 that no
  # repair had touched or neighboured, whose net was routed again among wires
  # that stayed in place. Routing every net again from its guides needs no
  # access point that a kept wire covers.
  if { [env_var_equals CFM_ECO_REROUTE_ALL 1] } {
    foreach net [$block getNets] {
      if { ![$net isSpecial] && [$net getWire] ne "NULL" } {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO: [llength $changed] cells changed, [dict size $near] with their neighbours, [dict size $touched] nets routed again"

  # route the changed nets, then repair antennas and route again
  # Without a setting the router stops after 24 iterations, because a route
  # that has not converged by then stalls for hours and its markers are left
  # to sign-off. The detailed route stage has no antenna rounds, since a
  # round over the whole clean route stalled on TopMetal1 jogs over the
  # SRAMs. Here a round acts only on the few nets that the reroute leaves
  # over the ratio (6 after the second round of run eco-3), so up to three
  # rounds follow the route.
  set iterations 24
  if { [env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION] } {
    set iterations $::env(DETAILED_ROUTE_END_ITERATION)
  }
  set antenna_rounds 3
  if { [env_var_exists_and_non_empty CFM_ECO_ANTENNA_ROUNDS] } {
    set antenna_rounds $::env(CFM_ECO_ANTENNA_ROUNDS)
  }
  set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -droute_end_iter $iterations -verbose 1]
  detailed_route {*}$route_args
  for { set round 0 } { $round < $antenna_rounds && [check_antennas] } { incr round } {
    repair_antennas
    detailed_route {*}$route_args
  }

  # fill the rows again and connect the new cells' supplies
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
}
