# Repair on the global routes

# Repair slew, load and setup
# Hold repair is left to the ECO rounds, which read extracted parasitics,
# because it stalled on the scan paths here.
global_route -start_incremental
repair_design_helper
repair_timing -setup -verbose
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -digits 3

# Repair antennas with a 20% margin
# The detailed routes differ from the guides, and each later repair costs
# another detailed route.
repair_antennas -iterations 5 -ratio_margin 20
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
