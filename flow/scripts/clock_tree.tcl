# Clock tree step

# Estimate the clock nets on Metal5
# Global routing puts the trunk on Metal5. The platform's clock figure
# mixes the lower layers and would size the tree for twice the delay of
# its upper-layer wires.
set_wire_rc -clock -layer Metal5

# Split the clock gates and build the core tree
source $::env(CFM_ROOT)/flow/scripts/clock_trunk.tcl
cfm_tree_floor
source $::env(CFM_ROOT)/flow/scripts/clock_gate_split.tcl
cfm_build_core_tree clk_core
