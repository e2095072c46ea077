# Second ECO round

# Repeat the first round's settings
eco2_settings = $(eco_settings)
