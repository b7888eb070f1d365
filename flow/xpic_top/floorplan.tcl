set placement $::env(OBJECTS_DIR)/top_placement.tcl
exec >@stdout 2>@stderr openroad -python -exit $::env(XPIC_ROOT)/flow/floorplan/top_floorplan.py \
  $::env(RESULTS_DIR)/2_1_floorplan.odb $placement
source $placement
