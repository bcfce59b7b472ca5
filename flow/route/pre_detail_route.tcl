# DECAP AND FILL
# Decaps carry M1 obstructions, so they are placed before the router rather
# than after it, where they can break spacing to its wires. The fill stage
# after routing then finds no free site.
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
