# Seventh ECO round

# A seventh round repairs the sixth against sign-off's extraction of it.
# The sixth round's hold and capacitance margins held: sign-off met hold
# (+0.026 ns) and found no pin over its capacitance limit. It found one
# setup miss at the slow corner, -0.027 ns at
# u_engine3.g_lane[0].u_sad.difference_q[42], on a path that the round had
# left at +0.15 ns or more on its own view, and both A_REN pins of one
# store 12 ps over their 0.5952 ns slew limit. This round repairs setup to
# a margin of 0.3 ns and sizes the driver of every SRAM input whose slew
# is over 90% of its limit; otherwise it is the sixth round.
eco7_settings = CFM_ECO_REROUTE_ALL=1 \
	CFM_ECO_DONT_USE="sg13g2_buf_1 sg13g2_buf_2" CFM_ECO_HOLD_CELLS="sg13g2_dlygate*" \
	CFM_ECO_CAP_MARGIN=0.85 CFM_ECO_SETUP_MARGIN=0.3 CFM_ECO_ANTENNA_ROUNDS=5 \
	CFM_ECO_FANOUT_WITHOUT_DIODES=1 HOLD_SLACK_MARGIN=0.08 CFM_ECO_SLEW_MARGIN=0.9
