# Third ECO round

# A third round repairs the second against sign-off's extraction of it.
# On the second round (run eco-12), sign-off met setup (+0.230 ns) and
# hold (+0.044 ns) and found one pin over its limit:
# u_table1.u_sram.u_macro/A_DOUT[3] at 69.93 fF against 64 fF, on a net
# that the round had left under the limit and then routed again. The
# margin on capacitance held for the kit's cells only; this round also
# buffers every SRAM output whose net carries more than 85% of its limit
# (CFM_ECO_MACRO_CAP_MARGIN in eco.tcl). Otherwise it is the second round.
eco3_settings = $(eco_settings) CFM_ECO_MACRO_CAP_MARGIN=0.85
