# Scan flops go in before the grid, since scan_replace fails once the grid is built. The chains
# are stitched after global placement.
scan_replace
