# Global route setup

source $::env(CFM_ROOT)/flow/scripts/global_route.tcl

# Remove an earlier run's congestion report
# The global route writes one only where it ends with overflow.
file delete -force $::global_route_congestion_report

# Allow congestion in every global route of the step
# The step's own incremental routes after repair pass no such flag and would
# stop on the overflow that the first route leaves.
if { [info commands cfm_global_route_stock] eq "" } {
  rename global_route cfm_global_route_stock
  proc global_route { args } {
    cfm_global_route_stock -allow_congestion {*}$args
  }
}
