# Block pins by side

source $::env(CFM_ROOT)/flow/scripts/floorplan_plan.tcl

set block [ord::get_db_block]
set die_width [::cfm::microns [[$block getDieArea] dx]]
lassign [::cfm::core_box] core_left core_bottom

proc ports_matching { pattern } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [string match $pattern [$bterm getName]] } {
      lappend names [$bterm getName]
    }
  }
  if { ![llength $names] } {
    utl::error FLW 906 "No port matches $pattern"
  }
  return [lsort -dictionary $names]
}

# is x under a TopMetal1 supply strap, or within one track of it
# Each strap reaches the rails through a via stack at every other row, the
# first just inside the core's south edge, and its Metal2 pads close the
# tracks under the strap there. A pin on such a track reaches its diode
# only round the pad: on route-12, route-13 and route-14 the wire of
# feat_data[102], on the strap's edge track, joined its buffer on Metal2
# and its diode only on Metal3.
proc under_strap { x } {
  set core_left [lindex [::cfm::core_box] 0]
  set half [expr { $::cfm::strap_width / 2 + $::cfm::vertical_pitch }]
  set pair [expr { $::cfm::strap_width + $::cfm::strap_spacing }]
  set phase [expr { fmod($x - $core_left - $::cfm::strap_offset + $half, $::cfm::strap_pitch) }]
  if { $phase < 0 } {
    set phase [expr { $phase + $::cfm::strap_pitch }]
  }
  return [expr { $phase <= 2 * $half || ($phase >= $pair && $phase <= $pair + 2 * $half) }]
}

# place a list of south pins from x = left eastward at a pitch on Metal2
# tracks, ending west of right
# Each interface has its own pitch. At each input pin stand the pin's diode
# and buffer (port_cells.tcl): the diodes, 1.44 um wide, side by side in the
# row nearest the edge, and the buffers, 2.4 um wide, alternately in the two
# rows above, so that 1.44 um is the smallest pitch. An input pin that would
# fall under a supply strap moves east, track by track, until it is clear;
# outputs have no diode and keep their places.
proc place_south { names left pitch right } {
  set x [::cfm::on_grid $left $::cfm::vertical_pitch]
  set places {}
  foreach name $names {
    set input [expr { [[[ord::get_db_block] findBTerm $name] getIoType] eq "INPUT" }]
    while { $input && [under_strap $x] } {
      set x [expr { $x + $::cfm::vertical_pitch }]
    }
    lappend places $name $x
    set x [expr { $x + $pitch }]
  }
  set last [lindex $places end]
  if { $last > $right } {
    utl::error FLW 908 "[llength $names] pins from [lindex $names 0] at $pitch um reach\
      [format %.2f $last] um, past [format %.2f $right] um"
  }
  foreach {name x} $places {
    place_pin -pin_name $name -layer Metal2 -location [list $x 0.0] -pin_size {0.2 1.0} \
      -force_to_die_boundary
  }
}

# pass-through bus: west in, east out, on the same tracks
# Each bit takes a track that stays clear of the rails' via stacks, six
# tracks to a row, so that the bus runs straight across the block. Bits 0 to
# 71 use Metal3 and bits 72 to 143 Metal5.
set first_row [::cfm::bus_first_row]
set rows_needed $::cfm::bus_rows
set offsets {}
for { set row $first_row } { $row < $first_row + $rows_needed } { incr row } {
  foreach track {2 3 4 5 6 7} {
    lappend offsets [expr { $core_bottom + $row * $::cfm::row_height + $track * $::cfm::horizontal_pitch }]
  }
}
for { set bit 0 } { $bit < 144 } { incr bit } {
  set layer [expr { $bit < 72 ? "Metal3" : "Metal5" }]
  set y [lindex $offsets [expr { $bit % 72 }]]
  place_pin -pin_name "pass_in\[$bit\]" -layer $layer -location [list 0.0 $y] \
    -pin_size {1.0 0.2} -force_to_die_boundary
  place_pin -pin_name "pass_out\[$bit\]" -layer $layer -location [list $die_width $y] \
    -pin_size {1.0 0.2} -force_to_die_boundary
}
puts [format "Pins: pass-through band %.2f to %.2f um" [lindex $offsets 0] [lindex $offsets end]]

# south edge, west to east: scan, clocks and resets, features, APB, tracks
# The memory column reaches the south edge, so every south pin lies under
# the logic column, with clk_core at the middle of the edge.
set middle [::cfm::on_grid [expr { $die_width / 2 }] $::cfm::vertical_pitch]
set logic_left [expr { $core_left + [::cfm::strip_width] + $::cfm::halo }]
place_south [concat [ports_matching scan_en] [ports_matching test_mode] [ports_matching scan_in*] \
  [ports_matching scan_out*]] [expr { $logic_left + 5.0 }] 2.40 [expr { $middle - 10.0 }]
place_pin -pin_name clk_core -layer Metal2 -location [list $middle 0.0] -pin_size {0.2 1.0} \
  -force_to_die_boundary
place_south {rst_core_n pclk presetn} [expr { $middle + 10.0 }] 4.80 [expr { $middle + 20.0 }]
place_south [concat [ports_matching feat_valid] [ports_matching feat_data*] [ports_matching feat_ready]] \
  [expr { $middle + 30.0 }] 1.44 [expr { $middle + 265.0 }]
place_south [concat [ports_matching psel] [ports_matching penable] [ports_matching pwrite] \
  [ports_matching paddr*] [ports_matching pwdata*] [ports_matching prdata*] [ports_matching pready] \
  [ports_matching pslverr]] [expr { $middle + 275.0 }] 1.44 [expr { $middle + 440.0 }]
place_south [concat [ports_matching trk_tvalid] [ports_matching trk_tlast] [ports_matching trk_tready] \
  [ports_matching trk_tdata*]] [expr { $middle + 450.0 }] 4.32 [expr { $die_width - 20.0 }]

# every signal port must have a place
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE" } {
    utl::error FLW 907 "Port [$bterm getName] has no place on the edge"
  }
}
