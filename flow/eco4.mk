# Fourth ECO round

# A fourth round repairs the third against sign-off's extraction of it.
# Sign-off found -0.181 ns of setup on 9 endpoints where the third round's
# repair had read +0.106 ns: repair_design, with the weakest buffers left
# out, had split a fan-out with sg13g2_dlygate4sd3_1, a delay cell. One SRAM
# output was 2.5 fF over its 64 fF limit, and one net was left over its
# antenna ratio after three antenna rounds. This round leaves the delay
# cells to the hold repair alone and allows five antenna rounds.
eco4_settings = CFM_ECO_REROUTE_ALL=1 \
	CFM_ECO_DONT_USE="sg13g2_buf_1 sg13g2_buf_2" CFM_ECO_HOLD_CELLS="sg13g2_dlygate*" \
	CFM_ECO_CAP_MARGIN=0.9 CFM_ECO_SETUP_MARGIN=0.1 CFM_ECO_ANTENNA_ROUNDS=5
