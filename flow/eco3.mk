# Third ECO round

# Buffer SRAM outputs near their load limit
# CFM_ECO_MACRO_CAP_MARGIN buffers every SRAM output whose net carries more
# than 85% of its capacitance limit, because the first round's margin on
# capacitance covers the kit's cells only and a net routed again moves its
# load by a few percent.
eco3_settings = $(eco_settings) CFM_ECO_MACRO_CAP_MARGIN=0.85
