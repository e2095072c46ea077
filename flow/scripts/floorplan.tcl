# Outline from the synthesized netlist

source $::env(CFM_ROOT)/flow/scripts/floorplan_plan.tcl

# strip the buffers that ABC left, so the area counts only the logic
if { $::env(REMOVE_ABC_BUFFERS) } {
  remove_buffers
}

# measure cells and macros
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
set band_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [$master getWidth] * [$master getHeight] / double([$block getDbUnitsPerMicron]) ** 2 }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
    if { [regexp {^(u_writer|u_tracker|u_apb)\.} [$inst getName]] } {
      set band_area [expr { $band_area + $area }]
    }
  }
}

# derive the core from the target utilization, or take the frozen outline
# The die adds the margins of floorplan_plan.tcl on every side.
set utilization $::env(FLOORPLAN_UTILIZATION)
set aspect $::env(FLOORPLAN_ASPECT)
if { [env_var_exists_and_non_empty CFM_OUTLINE] } {
  lassign $::env(CFM_OUTLINE) core_width core_height
} else {
  set core_area [expr { ($cell_area + $macro_area) / $utilization }]
  set core_width [expr { sqrt($core_area / $aspect) }]
  set core_width [expr { ceil($core_width / $::cfm::site_width) * $::cfm::site_width }]
  set core_height [expr { ceil($core_width * $aspect / $::cfm::row_height) * $::cfm::row_height }]
}
set start_utilization [expr { ($cell_area + $macro_area) / ($core_width * $core_height) }]

puts [format "Floorplan: cell area %.0f um2, macro area %.0f um2, south band logic %.0f um2" \
  $cell_area $macro_area $band_area]
puts [format "Floorplan: core %.2f x %.2f um, utilization %.1f%%" \
  $core_width $core_height [expr { 100.0 * $start_utilization }]]

# check that the memory column, the table block and the south band fit
# The south band lies under the logic column only. It is given twice the
# height that its logic needs at the start utilization, because the feature
# and track buses and the writer's bus to the stores also pass through it.
set channel [::cfm::channel_height $core_height]
set column_width [::cfm::strip_width]
set logic_width [expr { $core_width - $column_width - $::cfm::halo }]
set band_needed [expr { $band_area / $utilization / $logic_width + 2 * $::cfm::halo }]
set band_height [expr { ceil(2 * $band_needed / $::cfm::row_height) * $::cfm::row_height }]
set tables_width [::cfm::table_block_width]
set tables_height [::cfm::table_block_height]
puts [format "Floorplan: memory column of the core's height, channels %.1f um" $channel]
puts [format "Floorplan: south band %.1f um (its logic needs %.1f um)" $band_height $band_needed]
puts [format "Floorplan: logic column %.1f um wide, match tables %.1f x %.1f um" \
  $logic_width $tables_width $tables_height]
set misfits {}
if { $channel < $::cfm::minimum_channel } {
  lappend misfits "the strips leave channels of [format %.1f $channel] um,\
    less than [format %.1f $::cfm::minimum_channel] um"
}
if { $logic_width < $tables_width } {
  lappend misfits "the match tables need [format %.1f $tables_width] um,\
    the logic column is [format %.1f $logic_width] um wide"
}
if { $band_height + $tables_height > $core_height / 2 } {
  lappend misfits "the match tables do not fit above the south band in the south half"
}
if { [llength $misfits] } {
  utl::error FLW 901 "Outline does not fit: [join $misfits {; }]"
}

# record the outline for the later checks
set record [open $::env(REPORTS_DIR)/floorplan_outline.txt w]
puts $record "cell_area_um2 [format %.1f $cell_area]"
puts $record "macro_area_um2 [format %.1f $macro_area]"
puts $record "core_width_um [format %.2f $core_width]"
puts $record "core_height_um [format %.2f $core_height]"
puts $record "utilization [format %.4f $start_utilization]"
puts $record "channel_um [format %.2f $channel]"
puts $record "south_band_um [format %.2f $band_height]"
close $record

set die_width [expr { $core_width + 2 * $::cfm::margin_x }]
set die_height [expr { $core_height + 2 * $::cfm::margin_y }]
set ::env(DIE_AREA) "0 0 $die_width $die_height"
set ::env(CORE_AREA) "$::cfm::margin_x $::cfm::margin_y\
  [expr { $::cfm::margin_x + $core_width }] [expr { $::cfm::margin_y + $core_height }]"
