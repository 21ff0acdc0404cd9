# FILL
# Fill cells are placed before the router, so that it sees their rails.
filler_placement $::env(FILL_CELLS)
check_placement
