# Detailed route preparation

# Fill the rows before routing, so that the router sees the filler and decap cells
filler_placement $::env(FILL_CELLS)
check_placement
