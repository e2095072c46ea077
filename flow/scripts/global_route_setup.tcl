# Global route setup

source $::env(CFM_ROOT)/flow/scripts/global_route.tcl

# Remove an earlier run's congestion report
# The global route writes one only where it ends with overflow.
file delete -force $::global_route_congestion_report

# Allow congestion in every global route of the step
# The step's own incremental routes after repair pass no such flag and would
# stop on the overflow that the first route leaves. An incremental route
# takes 50 congestion rounds unless told otherwise, and with the overflow
# left the antenna repair's reroutes then ran for over 45 minutes, so an
# incremental route takes CFM_GRT_INCREMENTAL_ROUNDS.
if { [info commands cfm_global_route_stock] eq "" } {
  rename global_route cfm_global_route_stock
  proc global_route { args } {
    if { [lsearch -regexp $args {^-(start|end)_incremental$}] >= 0
         && [lsearch -exact $args -congestion_iterations] < 0 } {
      lappend args -congestion_iterations $::env(CFM_GRT_INCREMENTAL_ROUNDS)
    }
    cfm_global_route_stock -allow_congestion {*}$args
  }
}
