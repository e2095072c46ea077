# Second ECO round

# A second round repairs the first against sign-off's extraction of it,
# with the same settings.
eco2_settings = $(eco_settings)
