include $(TSE_ROOT)/flow/config.mk
export TSE_ROOT

# FLOORPLAN
# The compact derivative's outline, derived in doc/physical.rst: 3,372 sites
# by 451 rows, the core four rows in from the die all round.
export DIE_AREA  = 0 0 182.088 121.770
export CORE_AREA = 1.080 1.080 181.008 120.690

# PLACEMENT
# Scan stitch, port buffers and the spare groups after global placement;
# sizing and the thresholds by slack after detailed placement, as in the
# 1,200 MHz grade.
export POST_GLOBAL_PLACE_TCL = $(TSE_ROOT)/flow/compact_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(TSE_ROOT)/flow/grade_place.tcl

# THRESHOLDS
export TSE_THRESHOLDS_TCL = $(TSE_ROOT)/flow/thresholds.tcl

# COLUMNS
# The lane street and the merge and control column, in um; the east column
# takes the rest of the core.
export TSE_STREET_WIDTH = 71.000
export TSE_MERGE_WIDTH  = 20.900

# DENSITY
# The lane street is held to 80% of the placement density by a partial
# blockage in global placement, which the placement hook takes away before
# legalization, so the street stays under 60% on its placeable rows while
# the other columns take about 72%.
export PLACE_DENSITY          = 0.73
export TSE_STREET_MAX_DENSITY = 80

# CHECKS
# The floorplan check's range of placed utilization (cells and macros over
# the core): from the first netlist's 64.8% to the 75% that the derivation
# allows.
export TSE_UTILIZATION_RANGE = 64.8 75
