set placement $::env(OBJECTS_DIR)/partition_placement.tcl
exec >@stdout 2>@stderr openroad -python -exit $::env(XPIC_ROOT)/flow/floorplan/partition.py \
  $::env(RESULTS_DIR)/2_1_floorplan.odb $placement
source $placement
