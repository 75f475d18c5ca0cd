# This is a deliberate test bug: a utilization target that no placement of the block meets
FLOORPLAN_UTILIZATION = 0.40
