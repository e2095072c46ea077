# Repair on the global routes

# Bound the overflow left by the global route
set overflow 0
set congested 0
if { [file exists $::global_route_congestion_report] } {
  set stream [open $::global_route_congestion_report]
  while { [gets $stream line] >= 0 } {
    if { [regexp {overflow:(\d+)} $line -> tracks] } {
      incr overflow $tracks
      incr congested
    }
  }
  close $stream
}
puts "Global route: $overflow tracks of overflow in $congested gcells"
if { $overflow > $::env(CFM_GRT_MAX_OVERFLOW) } {
  utl::error FLW 921 "Global route overflow of $overflow tracks is over $::env(CFM_GRT_MAX_OVERFLOW)"
}

# Repair slew, load and setup
# Hold repair is left to the ECO rounds, which read extracted parasitics,
# because it stalled on the scan paths here.
global_route -start_incremental -allow_congestion
repair_design_helper
repair_timing -setup -verbose
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -digits 3

# Repair antennas with a 20% margin
# The detailed routes differ from the guides, and each later repair costs
# another detailed route. Where the global route left overflow, the
# repair's reroutes ran for over an hour in the congestion rounds, so the
# ECO rounds repair the antennas on the detailed route instead.
if { $overflow == 0 } {
  repair_antennas -iterations 5 -ratio_margin 20
  check_placement -verbose
  check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
} else {
  puts "Global route: antenna repair left to the ECO rounds"
}
