# Third ECO round

# Buffer SRAM outputs near their load limit
# CFM_ECO_MACRO_CAP_MARGIN buffers every SRAM output whose net carries more
# than 70% of its capacitance limit, because the first round's margin on
# capacitance covers the kit's cells only and a net routed again moves its
# load: on eco-23, the wire on u_table0's A_DOUT[0] read 50.3 fF on the
# extraction that this round repaired on, and 73.0 fF after its reroute,
# where sign-off found the pin at 76.65 fF against 64 fF.
eco3_settings = $(eco_settings) CFM_ECO_MACRO_CAP_MARGIN=0.7
