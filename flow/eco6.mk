# Sixth ECO round

# A sixth round repairs the fifth against sign-off's extraction of it.
# Sign-off met setup and found one hold miss of -0.0012 ns at the fast
# corner, on a scan input that the fifth round had repaired to +0.05 ns on
# its own view before routing every net again, and one register output
# 2.5 fF over its 300 fF limit at the slow corner, which its 10% margin had
# left under the limit before the reroute. This round repairs hold to a
# margin of 0.08 ns and sizes to 85% of each capacitance limit; otherwise it
# is the fifth round.
eco6_settings = CFM_ECO_REROUTE_ALL=1 \
	CFM_ECO_DONT_USE="sg13g2_buf_1 sg13g2_buf_2" CFM_ECO_HOLD_CELLS="sg13g2_dlygate*" \
	CFM_ECO_CAP_MARGIN=0.85 CFM_ECO_SETUP_MARGIN=0.15 CFM_ECO_ANTENNA_ROUNDS=5 \
	CFM_ECO_FANOUT_WITHOUT_DIODES=1 HOLD_SLACK_MARGIN=0.08
