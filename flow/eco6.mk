# Sixth ECO round

# Bring the core clock's latest registers nearer the port
# The tree is built on the placement, and the balance of the first rounds
# delays its early branches to within a window of its latest register. On
# rebuild-14's extraction of the fifth round, the latest register read
# 2.909 ns against the specification's insertion delay of 2.7 ns: the
# balance had delayed a quadrant to its latest branch, and one branch
# (clktree_2_2_3) reached its node across a table SRAM from a parent whose
# net ran 2.7 mm round the table block. This round reads sign-off's
# extraction of the fifth round; with CFM_ECO_CLOCK_LIFT and
# CFM_ECO_CLOCK_TRIM at 2.6 ns it joins each node of the tree that makes a
# register late by the tree as built to its grandparent's net, and takes
# out the balance buffers of every branch whose latest register is later
# than that (clock_trim.tcl). CFM_ECO_SETUP_MARGIN and CFM_ECO_HOLD_CELLS
# run the timing repair of the first round after that, since moving a
# branch earlier moves its paths' slack. It routes only the nets of the
# cells that it changes.
eco6_settings = CFM_ECO_CLOCK_LIFT=2.6 CFM_ECO_CLOCK_TRIM=2.6 \
	CFM_ECO_MACRO_CAP_MARGIN=0.7 CFM_ECO_FANOUT_WITHOUT_DIODES=1 \
	CFM_ECO_DONT_USE="sg13g2_buf_1 sg13g2_buf_2" CFM_ECO_HOLD_CELLS="sg13g2_dlygate*" \
	CFM_ECO_SETUP_MARGIN=0.3 CFM_ECO_ANTENNA_ROUNDS=5 HOLD_SLACK_MARGIN=0.08
