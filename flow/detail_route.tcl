# Fill goes in ahead of the router, so that the wires keep their spacing to
# the decap cells' shapes.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
