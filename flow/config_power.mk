include $(TSE_ROOT)/flow/config.mk
export TSE_ROOT

# FLOORPLAN
# The ID tie cells are held against repair once the floorplan is read.
export POST_FLOORPLAN_TCL = $(TSE_ROOT)/flow/power_floorplan.tcl

# PLACEMENT
# Scan stitch, port buffers, the spare groups and the ID tie cells after
# global placement; sizing and the thresholds by slack after detailed
# placement, as in the 1,200 MHz grade.
export POST_GLOBAL_PLACE_TCL = $(TSE_ROOT)/flow/power_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(TSE_ROOT)/flow/grade_place.tcl

# THRESHOLDS
export TSE_THRESHOLDS_TCL = $(TSE_ROOT)/flow/thresholds.tcl

# CLOCK TREE
# The tree's own buffers are BUFx4, and only the cells that drive register
# clusters may be larger. On the 1.0 placement this cut the part of the clk
# tree that no gate stops from 563 to 428 uW, for 66 ps more insertion.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
                  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -tree_buf BUFx4_ASAP7_75t_L
