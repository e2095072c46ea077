# Fourth ECO round

# Put diodes at SRAM inputs from a ratio of 150
# The kit allows a cumulative ratio of 200 where no diode joins the gate.
# The limit leaves a quarter of margin, because the nets that the round
# routes again beside the new diodes move by a few percent. Antennas get
# five rounds of repair after the route, as in the other rounds.
eco4_settings = CFM_ECO_SRAM_DIODE_RATIO=150 CFM_ECO_ANTENNA_ROUNDS=5
