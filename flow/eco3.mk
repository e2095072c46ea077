# Third ECO round

# Buffer SRAM outputs near their load limit or far from their load
# CFM_ECO_MACRO_CAP_MARGIN buffers every SRAM output whose net carries more
# than 70% of its capacitance limit, because the first round's margin on
# capacitance covers the kit's cells only and a net routed again moves its
# load: on eco-23, the wire on u_table0's A_DOUT[0] read 50.3 fF on the
# extraction that this round repaired on, and 73.0 fF after its reroute,
# where sign-off found the pin at 76.65 fF against 64 fF.
# CFM_ECO_MACRO_SPAN buffers every SRAM output whose farthest load lies more
# than 200 um from the pin, because the reroute can lengthen such a net by
# far more than the margin: on rebuild-8, u_table0's A_DOUT[1] drove a
# buffer 273 um away, its wire read 35.4 fF on the extraction that this
# round repaired on (0.13 fF per um of span, under the 70% margin) and
# 59.0 fF after the reroute, where sign-off found the pin at 69.72 fF. At
# that growth (1.67 times), a span of 200 um stays near 45 fF of wire. On
# rebuild-8's second round five outputs lay further out (205 to 278 um).
eco3_settings = $(eco_settings) CFM_ECO_MACRO_CAP_MARGIN=0.7 CFM_ECO_MACRO_SPAN=200
