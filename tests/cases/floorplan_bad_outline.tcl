# Floorplan settings with a core outline other than the one fixed at RTL freeze

set core_outline {2700.00 1868.64}
