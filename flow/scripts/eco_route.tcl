# ECO reroute

# Note each cell's master and place
proc cfm_eco_cells { } {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $cells
}

# Reroute what changed since the note
proc cfm_eco_reroute { cells_before } {
  set block [ord::get_db_block]
  # Legalize only the changed cells
  # Unchanged cells are locked around detailed placement, so that the
  # repair moves no other routed cell.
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

  # Connect and repair the changed nets
  # repair_antennas allows congestion only when told: without the flag it
  # marks the guides of an overflowed route as congested, and the detailed
  # router then refuses them (DRT-0352).
  global_route -end_incremental -allow_congestion -congestion_iterations $::env(CFM_GRT_INCREMENTAL_ROUNDS)
  repair_antennas -iterations 5 -ratio_margin 20 -allow_congestion

  # Find the changed cells and their neighbours
  # A new cell that abuts an unchanged one can take its pin's access point,
  # and the router then stops with DRT-1231 there. Cells within three sites
  # of a changed cell count as changed too.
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
  # Collect the neighbours in three rows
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

  # Drop the wires of their nets
  set touched [dict create]
  dict for {name inst} $near {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && ![$net isSpecial] } {
        dict set touched [$net getName] $net
      }
    }
  }
  # Drop the wires of every net on a non-default rule
  # A detailed route that starts from wires it did not draw in the same
  # session writes some wide-rule nets back with a segment cut to a point:
  # in the fourth round of eco-23, 104 of the clock trunk's 889 nets came
  # out open. Those nets are routed again from their guides instead.
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL" } {
      dict set touched [$net getName] $net
    }
  }
  # Drop every signal net's wires on request
  # An incremental route can stop with DRT-1231 on a pin that no change
  # touched. Routing every net again from its guides needs no access point
  # that a kept wire covers.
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

  # Route, then repair antennas and route again
  # The router stops after 24 iterations unless told otherwise, because a
  # route that has not converged by then stalls for hours.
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
    repair_antennas -allow_congestion
    detailed_route {*}$route_args
  }

  # Refill the rows and connect supplies
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
}
