# Global route setup

source $::env(CFM_ROOT)/flow/scripts/global_route.tcl
