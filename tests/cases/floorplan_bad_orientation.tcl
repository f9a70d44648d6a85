# Floorplan settings with the south row in R0

set row_orientations {R0 R0}
