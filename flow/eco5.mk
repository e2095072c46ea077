# Fifth ECO round

# Repair what the last full reroute and the diode round left
# The third round routes every net again after its repair, and the fourth
# adds diodes and routes their nets again, and a net routed again moves its
# load: on rebuild-8, u_table0's A_DOUT[1] read 39.6 fF on the extraction
# that the third round repaired on and 69.7 fF at sign-off, against 64 fF;
# on rebuild-11, a sg13g2_nor2b_1's net and u_table0's A_WEN, which the
# fourth round gave a diode, reached 2.571 and 0.616 ns of slew against
# 2.507 and 0.595 ns. This round repairs on sign-off's extraction of the
# fourth round's layout and routes again only the nets of the cells that
# it changes, so that no other net's load moves.
eco5_settings = CFM_ECO_MACRO_CAP_MARGIN=0.7 CFM_ECO_FANOUT_WITHOUT_DIODES=1 \
	CFM_ECO_DONT_USE="sg13g2_buf_1 sg13g2_buf_2" CFM_ECO_ANTENNA_ROUNDS=5 HOLD_SLACK_MARGIN=0.08
