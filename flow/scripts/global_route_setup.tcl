# Global route setup

source $::env(CFM_ROOT)/flow/scripts/global_route.tcl

# Remove an earlier run's congestion report
# The global route writes one only where it ends with overflow.
file delete -force $::global_route_congestion_report
