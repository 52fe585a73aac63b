# The flow's repair at the floorplan runs before the stage sets its bars, and
# would otherwise move flops to other thresholds and use barred cells.
set_dont_use $::env(DONT_USE_CELLS)
