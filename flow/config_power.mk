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
# The synchronizer flops are held against repair but not against the tree
# builder.
export PRE_CTS_TCL  = $(TSE_ROOT)/flow/power_cts_prepare.tcl
export POST_CTS_TCL = $(TSE_ROOT)/flow/power_cts_finish.tcl
# The builder aims at 50 ps of slew at the register clock pins, where 1.0
# took the libraries' 37.5 ps. With the new unit gates this cut the clock
# network from 2.31 to 2.20 mW at full load and from 0.45 to 0.36 mW at idle,
# with 48 ps of skew after the tree.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
                  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -max_slew 50
