include $(TSE_ROOT)/flow/config.mk

# CLOCK
# The constraints take the period from TSE_CLK_PS, and every stage reads them.
export TSE_CLK_PS = 833
export TSE_ROOT

# PLACEMENT
# Scan stitch and the spare groups after global placement; sizing and the
# thresholds by slack after detailed placement.
export POST_GLOBAL_PLACE_TCL = $(TSE_ROOT)/flow/grade_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(TSE_ROOT)/flow/grade_place.tcl

# THRESHOLDS
# Logic starts in RVT, and failing cones move to LVT and then SLVT after
# each repair.
export TSE_THRESHOLDS_TCL = $(TSE_ROOT)/flow/thresholds.tcl
