# FILL
# Fill cells are placed before detailed routing, which then routes around them.
filler_placement $::env(FILL_CELLS)
check_placement
