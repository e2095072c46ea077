# First ECO round

# The round repairs the routed block against sign-off's extraction of it.
# Its settings are those that seven rounds on the tree builder's clock tree
# came to (see the records of the ECO rounds in runs/):
# - every signal net is routed again from its guides: routed incrementally,
#   a round stopped with DRT-1231 on a pin that it had not touched;
# - the two weakest buffers are left out, since a net that the round
#   creates has no extracted load until it is routed;
# - the kit's delay cells serve hold repair only;
# - a driver whose load is over 85% of its capacitance limit, or that
#   drives an SRAM input over 90% of its slew limit, is sized up, since
#   routing a net again moves its extracted load by a few percent;
# - setup is repaired to a margin of 0.3 ns and hold to 0.08 ns, since
#   sign-off's figures moved by up to 0.2 ns from the round's own view;
# - antennas get five rounds of repair, and the design repair is skipped
#   where the only fan-out misses are those that antenna diodes make and
#   no pin is over its slew or capacitance limit on the extraction;
# - the core clock's tree is balanced on the extraction first, to a window
#   of 0.45 ns below its latest register (clock_balance.tcl), against the
#   own clock check's skew limit of 0.6 ns.
eco_settings = CFM_ECO_REROUTE_ALL=1 CFM_ECO_CLOCK_WINDOW=0.45 \
	CFM_ECO_DONT_USE="sg13g2_buf_1 sg13g2_buf_2" CFM_ECO_HOLD_CELLS="sg13g2_dlygate*" \
	CFM_ECO_CAP_MARGIN=0.85 CFM_ECO_SETUP_MARGIN=0.3 CFM_ECO_ANTENNA_ROUNDS=5 \
	CFM_ECO_FANOUT_WITHOUT_DIODES=1 HOLD_SLACK_MARGIN=0.08 CFM_ECO_SLEW_MARGIN=0.9
