export DESIGN_NAME     = tse
export DESIGN_NICKNAME = tse
export PLATFORM        = asap7

# NETLIST AND CONSTRAINTS
export SYNTH_NETLIST_FILES = $(TSE_NETLIST)
export SDC_FILE            = $(TSE_ROOT)/constraints/func.sdc

# LIBRARIES
# LVT is named first, so flops and clock buffers come from it.
export ASAP7_USE_VT     = LVT RVT SLVT
export CORNER           = WC
export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export ADDITIONAL_LEFS  = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
                          $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS  = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib \
                          $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# FLOORPLAN
# The outline is derived in doc/physical.rst from 54% utilization and 3:2.
export DIE_AREA            = 0 0 191.700 128.520
export CORE_AREA           = 1.080 1.080 190.620 127.440
export PRE_FLOORPLAN_TCL   = $(TSE_ROOT)/flow/dont_use.tcl
export FOOTPRINT_TCL       = $(TSE_ROOT)/flow/pins.tcl
export POST_FLOORPLAN_TCL  = $(TSE_ROOT)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TSE_ROOT)/flow/macros.tcl
export MACRO_ROWS_HALO_X   = 2.16
export MACRO_ROWS_HALO_Y   = 2.16
export PDN_TCL             = $(TSE_ROOT)/flow/pdn.tcl
export POST_PDN_TCL        = $(TSE_ROOT)/flow/grid_check.tcl

# PLACEMENT
export PLACE_DENSITY          = 0.58
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(TSE_ROOT)/flow/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL  = $(TSE_ROOT)/flow/place_check.tcl

# ROUTING LAYERS
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M5

# CLOCK TREE
# The tree is built from LVT buffers. Timing is repaired in the finishing
# hook, after the constraints are read again with the tree in place, with
# setup at SS and hold at FF.
export PRE_CTS_TCL            = $(TSE_ROOT)/flow/cts_prepare.tcl
export POST_CTS_TCL           = $(TSE_ROOT)/flow/cts_finish.tcl
export TSE_SDC                = $(TSE_ROOT)/constraints/func.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
# Hold is repaired with 5 ps in hand. With 15 ps, repair padded some 3,700
# scan inputs that met hold by a few picoseconds.
export HOLD_SLACK_MARGIN      = 5

# GLOBAL ROUTE
export POST_GLOBAL_ROUTE_TCL = $(TSE_ROOT)/flow/grt_finish.tcl

# FINISHING
# The kit has no layout of the two SRAMs, so they stay empty cells in the GDS.
export PRE_FINAL_REPORT_TCL  = $(TSE_ROOT)/flow/final_prepare.tcl
export POST_FINAL_REPORT_TCL = $(TSE_ROOT)/flow/final_finish.tcl
export GDS_ALLOW_EMPTY       = fakeram7_.*
