# Setup repair before the tree, so that it starts from sized fan-out trees. Hold waits for the tree.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose

# repair buffers join the supply nets only here, since the flow connects them again only at the end
global_connect
