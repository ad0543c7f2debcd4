# Layout settings, release 1.1.2

# Floorplan
# Draw the pins of releases 1.0 to 1.1.1, whose abstract chip integration holds
dict set layout_settings released_pin_places views/imc.lef
