# Fifth ECO round

# A fifth round repairs the fourth against sign-off's extraction of it.
# Sign-off found -0.182 ns of setup on 9 endpoints and one buffer 6.5 fF
# over its 300 fF limit, where the round's own view read +0.126 ns and no
# miss. The fourth round's repair_design had split 25 nets with buffers,
# for 23 fan-out misses that counted the antenna diodes as loads, and the
# round saw those buffers' new nets with their pins only; the setup
# repair's upsizing then added load to drivers that the sizing on the
# extracted load had already passed. This round counts fan-out without the
# diodes, sizes on the extracted load again after the setup repair, and
# repairs setup to a margin of 0.15 ns.
eco5_settings = CFM_ECO_REROUTE_ALL=1 \
	CFM_ECO_DONT_USE="sg13g2_buf_1 sg13g2_buf_2" CFM_ECO_HOLD_CELLS="sg13g2_dlygate*" \
	CFM_ECO_CAP_MARGIN=0.9 CFM_ECO_SETUP_MARGIN=0.15 CFM_ECO_ANTENNA_ROUNDS=5 \
	CFM_ECO_FANOUT_WITHOUT_DIODES=1
