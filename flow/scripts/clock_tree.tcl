# Clock tree wire estimate

# Estimate the tree's nets on Metal5, where global routing puts the trunk.
# The platform's clock figure is a mix of the lower layers, which would
# size the tree for twice the delay of its upper-layer wires.
set_wire_rc -clock -layer Metal5

# split the clock gates by the places of their registers, then build the
# core clock's tree
source $::env(CFM_ROOT)/flow/scripts/clock_trunk.tcl
cfm_tree_floor
source $::env(CFM_ROOT)/flow/scripts/clock_gate_split.tcl
cfm_build_core_tree clk_core
