# First ECO round

# Set the repair settings
# - CFM_ECO_REROUTE_ALL routes every signal net again from its guides,
#   because an incremental route stopped with DRT-1231 on a pin that it had
#   not touched.
# - CFM_ECO_DONT_USE leaves out the two weakest buffers, since a net that
#   the round creates has no extracted load until it is routed.
# - CFM_ECO_HOLD_CELLS keeps the kit's delay cells for hold repair only.
# - CFM_ECO_CAP_MARGIN and CFM_ECO_SLEW_MARGIN size up a driver whose load
#   is over 85% of its capacitance limit, or that drives an SRAM input over
#   90% of its slew limit, since routing a net again moves its extracted
#   load by a few percent.
# - CFM_ECO_SETUP_MARGIN and HOLD_SLACK_MARGIN repair setup to 0.3 ns and
#   hold to 0.08 ns, since sign-off's figures moved by up to 0.2 ns from the
#   round's own view on eco-9.
# - CFM_ECO_ANTENNA_ROUNDS gives antennas five rounds of repair, and
#   CFM_ECO_FANOUT_WITHOUT_DIODES skips the design repair where the only
#   fanout misses are those that antenna diodes make and no pin is over its
#   slew or capacitance limit on the extraction.
# - CFM_ECO_CLOCK_WINDOW balances the core clock's tree on the extraction
#   first, to 0.45 ns below its latest register, inside the specification's
#   skew limit of 0.6 ns.
eco_settings = CFM_ECO_REROUTE_ALL=1 CFM_ECO_CLOCK_WINDOW=0.45 \
	CFM_ECO_DONT_USE="sg13g2_buf_1 sg13g2_buf_2" CFM_ECO_HOLD_CELLS="sg13g2_dlygate*" \
	CFM_ECO_CAP_MARGIN=0.85 CFM_ECO_SETUP_MARGIN=0.3 CFM_ECO_ANTENNA_ROUNDS=5 \
	CFM_ECO_FANOUT_WITHOUT_DIODES=1 HOLD_SLACK_MARGIN=0.08 CFM_ECO_SLEW_MARGIN=0.9
