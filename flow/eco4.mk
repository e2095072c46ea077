# Fourth ECO round: antenna diodes at SRAM inputs

# The kit's antenna rule allows a cumulative ratio of 200 where no diode
# joins the gate. Sign-off's antenna check does not count the SRAMs' own
# metal behind their input pins. The round's own estimate of it
# (sram_antenna.tcl) found 9 SRAM inputs at or over 200 and 31 at or over
# 150 on eco-13. The limit of 150 leaves a quarter of margin, since the
# nets that the round routes again beside the new diodes move by a few
# percent. Antennas get five rounds of repair after the route, as in the
# other rounds.
eco4_settings = CFM_ECO_SRAM_DIODE_RATIO=150 CFM_ECO_ANTENNA_ROUNDS=5
