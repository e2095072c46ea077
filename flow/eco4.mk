# Fourth ECO round: antenna diodes at SRAM inputs and input ports

# The kit's antenna rule allows a cumulative ratio of 200 where no diode
# joins the gate. On eco-13 six SRAM inputs read 201 to 235 with diffusion
# counted from the layer that joins it; the round's own reading
# (sram_antenna.tcl) found 9 at or over 200 and 31 at or over 150. The
# limit leaves a quarter of margin, since the nets that the round routes
# again beside the new diodes move by a few percent. Antennas get five
# rounds of repair after the route, as in the other rounds. Every input
# port whose wiring joins a gate below its port diode gets a second diode
# beside that gate; that needs no setting.
eco4_settings = CFM_ECO_SRAM_DIODE_RATIO=150 CFM_ECO_ANTENNA_ROUNDS=5
