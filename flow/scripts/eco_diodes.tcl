# SRAM input antenna diodes

# Read the helpers and paths
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(CFM_ROOT)/flow/scripts/sram_antenna.tcl
source $::env(CFM_ROOT)/flow/scripts/eco_route.tcl
set source_db $::env(CFM_ECO_SOURCE)
set source_sdc [file dirname $source_db]/6_1_fill.sdc
set report_file $::env(REPORTS_DIR)/6_0_eco.txt

# Load a copy of the routed block
file copy -force $source_db $::env(RESULTS_DIR)/6_0_routed.odb
file copy -force $source_sdc $::env(RESULTS_DIR)/6_0_routed.sdc
load_design 6_0_routed.odb 6_0_routed.sdc
set block [ord::get_db_block]

# Read the round's settings
set limit $::env(CFM_ECO_SRAM_DIODE_RATIO)
set cell_lefs [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
set top_layer $::env(MAX_ROUTING_LAYER)

# List the SRAM inputs over the limit
proc sram_ratio_lines { ratios floor } {
  set lines {}
  foreach entry [lsort -real -decreasing -index 1 $ratios] {
    lassign $entry iterm ratio layer
    if { $ratio < $floor } {
      break
    }
    lappend lines [format "  %s/%s %.1f on %s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] $ratio $layer]
  }
  return $lines
}

# Write the ratios to the report
proc sram_report { title ratios floor } {
  global report_file
  set lines [sram_ratio_lines $ratios $floor]
  set worst 0.0
  foreach entry $ratios {
    set worst [expr { max($worst, [lindex $entry 1]) }]
  }
  set text [format "%s: %d SRAM inputs, worst ratio %.1f, %d at or over %s" $title [llength $ratios] \
    $worst [llength $lines] $floor]
  set stream [open $report_file a]
  foreach line [concat [list $text] $lines] {
    puts "ECO: $line"
    puts $stream $line
  }
  close $stream
}

# Report the ratios before the round
set before [cfm_sram_input_ratios $cell_lefs $top_layer]
sram_report "before" $before $limit

# Find the ports exposed below their diode
proc exposed_ports { cell_lefs top_layer } {
  set areas [cfm_cell_antenna_areas $cell_lefs]
  set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
  set exposed {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND} } {
      continue
    }
    set reach [cfm_port_reach $bterm $areas $top_level]
    set first_gate [dict get $reach first_gate]
    set first_diode [dict get $reach first_diode]
    if { $first_gate ne "" && ($first_diode eq "" || $first_diode > $first_gate) } {
      lappend exposed [list $bterm [lindex [dict get $reach first_gates] 0]]
    }
  }
  return $exposed
}

# Write the exposed ports to the report
proc port_report { title exposed } {
  global report_file
  set stream [open $report_file a]
  foreach line [list "$title: [llength $exposed] input ports join a gate below their diode"] {
    puts "ECO: $line"
    puts $stream $line
  }
  foreach entry $exposed {
    lassign $entry bterm gate
    set line "  [$bterm getName] at [[$gate getInst] getName]/[[$gate getMTerm] getName]"
    puts "ECO: $line"
    puts $stream $line
  }
  close $stream
}

port_report "before" [exposed_ports $cell_lefs $top_layer]

# Note the cells and open the routing
set cells_before [cfm_eco_cells]
remove_fillers
source $::env(CFM_ROOT)/flow/scripts/global_route.tcl
global_route -start_incremental -allow_congestion -congestion_iterations $::env(CFM_GRT_INCREMENTAL_ROUNDS)

# Place a diode at each pin over the limit
# It starts just outside the SRAM's pin edge, and the reroute's detailed
# placement takes it to the nearest free site.
set master [[ord::get_db] findMaster sg13g2_antennanp]
set added 0
foreach entry $before {
  lassign $entry iterm ratio layer
  if { $ratio < $limit } {
    continue
  }
  set macro [[$iterm getInst] getBBox]
  set pin [$iterm getBBox]
  set name [format "sram_diode_%s_%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
  set name [string map {. _ [ _ ] _} $name]
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm A] connect [$iterm getNet]
  set x [expr { ([$pin xMin] + [$pin xMax] - [$master getWidth]) / 2 }]
  if { [$pin yMin] - [$macro yMin] < [$macro yMax] - [$pin yMax] } {
    set y [expr { [$macro yMin] - [$master getHeight] }]
  } else {
    set y [$macro yMax]
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr added
}
puts "ECO: $added SRAM input diodes added"

global_connect

# Legalize, route and fill
cfm_eco_reroute $cells_before

# Report the ratios after the round
set after [cfm_sram_input_ratios $cell_lefs $top_layer]
sram_report "after" $after $limit
port_report "after" [exposed_ports $cell_lefs $top_layer]

# Write the repaired block
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $source_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
