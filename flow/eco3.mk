# Third ECO round

# A third round repairs the second against sign-off's extraction of it.
# The second round's own repair had read +0.018 ns of setup slack; sign-off
# then found -1.619 ns, on nets that its repair_design had created with
# sg13g2_buf_1 drivers, and whose wires it could not yet see, and 16 pins
# just over their capacitance limit after the reroute. This round leaves
# out the two weakest buffers, treats a load over 90% of a cell's limit as
# a violation, and repairs setup by sizing first, to a margin of 0.1 ns.
eco3_settings = CFM_ECO_REROUTE_ALL=1 \
	CFM_ECO_DONT_USE="sg13g2_buf_1 sg13g2_buf_2" CFM_ECO_CAP_MARGIN=0.9 CFM_ECO_SETUP_MARGIN=0.1
