TSE_ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(TSE_ROOT)/tools/tools.mk

LANES        ?= 8
FLOW_THREADS ?= 8
FLOW_BUILD   ?= $(TSE_ROOT)/build/flow
FLOW_CONFIG  ?= $(TSE_ROOT)/flow/config.mk
export FLOW_HOME ?= /opt/orfs/flow

RTL          := $(sort $(wildcard $(TSE_ROOT)/rtl/*.sv))
FUNC_SDC     := $(TSE_ROOT)/constraints/func.sdc
SYNTH_DIR    := $(FLOW_BUILD)/synth
NETLIST      := $(SYNTH_DIR)/tse.v
RESULTS      := $(FLOW_BUILD)/results
LOGS         := $(FLOW_BUILD)/logs
REPORTS      := $(FLOW_BUILD)/reports
PLACED_DEF   := $(RESULTS)/3_place.def

# Cells that have no scan twin, clock gates other than the SLVT ICGx4DC and
# ICGx8DC, flops other than LVT, and the platform's own bars. The platform
# overrides this variable unless it is given on the command line.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DHL* DLL* DFFASRHQN* SDFL* \
                 ICGx1_* ICGx2_* ICGx3_* ICGx4_* ICGx5_* ICGx2p67DC* ICGx5p33DC* ICGx6p67DC* \
                 ICGx4DC_ASAP7_75t_L ICGx4DC_ASAP7_75t_R ICGx8DC_ASAP7_75t_L ICGx8DC_ASAP7_75t_R \
                 DFFHQN*_R DFFHQN*_SL SDFH*_R SDFH*_SL

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_BUILD) \
       RESULTS_DIR=$(RESULTS) LOG_DIR=$(LOGS) REPORTS_DIR=$(REPORTS) OBJECTS_DIR=$(FLOW_BUILD)/objects \
       TSE_ROOT=$(TSE_ROOT) TSE_NETLIST=$(NETLIST) NUM_CORES=$(FLOW_THREADS) \
       DONT_USE_CELLS='$(FLOW_DONT_USE)' $(PNR_FLOW_VARS)

# A stamp changes only when the content of its inputs does, so a stage reruns
# only then.
define content_stamp
	@mkdir -p $(dir $@)
	@{ echo '$(2)'; cat $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Constraints that match nothing leave these warnings in a stage log.
define no_unmatched_constraints
	@! grep -H -E '\[WARNING STA-[0-9]+\] .*(not found|does nothing)' $(1) || \
	  { echo "A constraint matches nothing."; false; }
endef

.PHONY: synth floorplan place cts grt route final floorplan-check equivalence outline picture layout-picture \
        views clock-report clock-report-cts congestion integration-figures FORCE
.DELETE_ON_ERROR:

# SYNTHESIS
synth: $(NETLIST)

$(SYNTH_DIR)/inputs.sha: FORCE
	$(call content_stamp,$(RTL) $(FUNC_SDC) $(TSE_ROOT)/tools/synth.tcl,$(LANES) $(SYNTH_VERSION)$(if $(TSE_CLK_PS), clk $(TSE_CLK_PS))$(if $(TSE_LOGIC_VT), logic $(TSE_LOGIC_VT)))

$(NETLIST): $(SYNTH_DIR)/inputs.sha
	rm -rf $(SYNTH_DIR)/hints $(NETLIST)
	$(SYNTH_RUN) $(SYNTH_DIR) $(LANES) $(FLOW_THREADS) $(FUNC_SDC) $(RTL) > $(SYNTH_DIR)/synth.log 2>&1 || \
	  { tail -30 $(SYNTH_DIR)/synth.log; false; }
	$(call synth_sdc_check,$(SYNTH_DIR))
	$(call synth_summary,$(SYNTH_DIR))

outline: $(NETLIST)
	TSE_NETLIST=$(NETLIST) openroad -exit -no_splash $(TSE_ROOT)/flow/outline.tcl | tail -4

# FLOORPLAN: outline, pins, scan flops, macros, taps and grid
FLOORPLAN_INPUTS := $(NETLIST) $(FUNC_SDC) $(sort $(TSE_ROOT)/flow/config.mk $(FLOW_CONFIG)) $(FLOW_FLOORPLAN_HOOKS) \
                    $(addprefix $(TSE_ROOT)/flow/,dont_use.tcl pins.tcl scan_swap.tcl macros.tcl pdn.tcl grid_check.tcl)

floorplan: $(RESULTS)/2_floorplan.odb

$(FLOW_BUILD)/floorplan.sha: $(NETLIST) FORCE
	$(call content_stamp,$(FLOORPLAN_INPUTS),$(PNR_VERSION) $(FLOW_DONT_USE))

$(RESULTS)/2_floorplan.odb: $(FLOW_BUILD)/floorplan.sha
	rm -rf $(RESULTS) $(LOGS) $(REPORTS) $(FLOW_BUILD)/objects
	mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	$(call no_unmatched_constraints,$(LOGS)/1_synth.log $(LOGS)/2_1_floorplan.log)

# PLACEMENT: scan stitch after global placement, then detailed placement
PLACE_INPUTS := $(FLOW_BUILD)/floorplan.sha $(addprefix $(TSE_ROOT)/flow/,scan_stitch.tcl place_check.tcl) $(FLOW_PLACE_HOOKS)

place: $(RESULTS)/3_place.odb

$(FLOW_BUILD)/place.sha: $(FLOW_BUILD)/floorplan.sha FORCE
	$(call content_stamp,$(PLACE_INPUTS),$(PNR_VERSION))

$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb $(FLOW_BUILD)/place.sha
	rm -f $(RESULTS)/3_* $(LOGS)/3_*
	$(ORFS) do-place
	$(call no_unmatched_constraints,$(LOGS)/3_3_place_gp.log)
	cat $(REPORTS)/3_place_wns.rpt

# CLOCK TREE: tree, SRAM clocks, clock net rule, repair with the tree
CTS_INPUTS := $(FLOW_BUILD)/place.sha $(addprefix $(TSE_ROOT)/flow/,cts_prepare.tcl cts_finish.tcl) $(FLOW_CTS_HOOKS)

cts: $(RESULTS)/4_cts.odb

$(FLOW_BUILD)/cts.sha: $(FLOW_BUILD)/place.sha FORCE
	$(call content_stamp,$(CTS_INPUTS),$(PNR_VERSION))

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(FLOW_BUILD)/cts.sha
	rm -f $(RESULTS)/4_* $(LOGS)/4_* $(REPORTS)/4_*
	$(ORFS) do-cts
	cat $(REPORTS)/4_cts_wns.rpt

# GLOBAL ROUTE: repair on global routes, then the route guides
GRT_INPUTS := $(FLOW_BUILD)/cts.sha $(TSE_ROOT)/flow/grt_finish.tcl

grt: $(RESULTS)/5_1_grt.odb

$(FLOW_BUILD)/grt.sha: $(FLOW_BUILD)/cts.sha FORCE
	$(call content_stamp,$(GRT_INPUTS),$(PNR_VERSION))

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(FLOW_BUILD)/grt.sha
	rm -f $(RESULTS)/5_* $(LOGS)/5_* $(REPORTS)/5_*
	$(ORFS) do-grt
	cat $(REPORTS)/5_1_grt_wns.rpt

# DETAILED ROUTE: routing, antenna repair and fill cells
route: $(RESULTS)/5_route.odb

$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb
	rm -f $(RESULTS)/5_2_* $(RESULTS)/5_3_* $(RESULTS)/5_route.* $(LOGS)/5_2_* $(LOGS)/5_3_*
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	@echo "router violations: $$(grep -c 'violation type' $(REPORTS)/5_route_drc.rpt)"

# FINISHING: final DEF, netlist and parasitics, then the GDS
FINAL_INPUTS := $(addprefix $(TSE_ROOT)/flow/,final_prepare.tcl final_finish.tcl)

final: $(RESULTS)/6_final.gds

$(RESULTS)/6_final.def: $(RESULTS)/5_route.odb $(FINAL_INPUTS)
	rm -f $(RESULTS)/6_* $(LOGS)/6_*
	$(ORFS) do-finish
	cat $(REPORTS)/6_final_wns.rpt

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.def
	$(ORFS) do-gds

# HAND-OFF VIEWS: abstract LEF and a timing model for each sign-off corner
views: $(RESULTS)/tse.lef

$(RESULTS)/tse.lef: $(RESULTS)/6_final.def $(TSE_ROOT)/flow/views.tcl
	for corner in SS TT FF; do \
	  TSE_CORNER=$$corner TSE_SDC=$(FUNC_SDC) RESULTS_DIR=$(RESULTS) \
	    $(PNR_RUN) $(TSE_ROOT)/flow/views.tcl > $(LOGS)/views_$$corner.log 2>&1 || \
	    { tail -20 $(LOGS)/views_$$corner.log; exit 1; }; \
	done

picture: $(REPORTS)/3_place.png

$(REPORTS)/3_place.png: $(RESULTS)/3_place.odb
	TSE_DEF=$(PLACED_DEF) TSE_PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash $(TSE_ROOT)/flow/picture.tcl > $(LOGS)/picture.log 2>&1
	test -s $@

# ROUTED LAYOUT PICTURE for the README: macros, M5 to M7 straps and routing
PLATFORM_LEF   := $(FLOW_HOME)/platforms/asap7/lef
PICTURE_LEFS   := asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef \
                  asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_128x64.lef fakeram7_64x256.lef
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

layout-picture: $(REPORTS)/6_final.png

$(REPORTS)/6_final.png: $(RESULTS)/6_final.def $(TSE_ROOT)/scripts/layout_picture.py
	QT_QPA_PLATFORM=offscreen $(KLAYOUT_PYTHON) $(TSE_ROOT)/scripts/layout_picture.py --def $< \
	  $(addprefix --lef $(PLATFORM_LEF)/,$(PICTURE_LEFS)) --out $@ --width 640 > $(LOGS)/layout_picture.log 2>&1
	test -s $@

# CONGESTION MAPS of the placed design after repair on global routes
congestion: $(RESULTS)/5_1_grt.odb
	TSE_DEF=$(RESULTS)/5_1_grt.def TSE_MAPS=$(REPORTS)/5_1_grt_congestion QT_QPA_PLATFORM=offscreen \
	  openroad -threads $(FLOW_THREADS) -exit -no_splash $(TSE_ROOT)/flow/congestion.tcl > $(LOGS)/congestion.log 2>&1
	grep -A10 'Final congestion report' $(LOGS)/congestion.log | tail -n 10
	sed -n '/^Routing congestion/,$$p' $(LOGS)/congestion.log

# CLOCK FIGURES
# Insertion, skew, gated flops and SLVT share at SS. The script exits
# non-zero on a miss.
clock_report = TSE_DEF=$(1) TSE_SPEF=$(2) TSE_SDC=$(FUNC_SDC) \
	  openroad -exit -no_splash $(TSE_ROOT)/scripts/clock_report.tcl > $(3) 2>&1; \
	  status=$$?; sed -n '/^Clock report/,$$p' $(3) | grep -v '^\['; exit $$status

clock-report: $(RESULTS)/6_final.def
	$(call clock_report,$(RESULTS)/6_final.def,$(RESULTS)/6_final.spef,$(REPORTS)/clock_final.rpt)

clock-report-cts: $(RESULTS)/4_cts.odb
	$(call clock_report,$(RESULTS)/4_cts.def,,$(REPORTS)/clock_cts.rpt)

# CHECKS
floorplan-check: $(RESULTS)/3_place.odb
	TSE_ROOT=$(TSE_ROOT) TSE_DEF=$(PLACED_DEF) TSE_CONFIG=$(FLOW_CONFIG) \
	  openroad -exit -no_splash $(TSE_ROOT)/scripts/check_floorplan.tcl

equivalence: $(FLOW_BUILD)/equivalence.pass

$(FLOW_BUILD)/equivalence.pass: $(RESULTS)/3_place.odb $(NETLIST)
	rm -f $@
	$(EQUIV_RUN) $(FLOW_BUILD)/equivalence $(RESULTS)/3_place.v $(SYNTH_DIR)/hints $(LANES) $(FLOW_THREADS) $(RTL)
	touch $@

# INTEGRATION FIGURES: synchronizer resolution time and the scan enable tree
integration-figures: $(RESULTS)/6_final.def
	TSE_DEF=$< TSE_SPEF=$(RESULTS)/6_final.spef TSE_SDC=$(FUNC_SDC) \
	  openroad -exit -no_splash $(TSE_ROOT)/scripts/integration_figures.tcl > $(REPORTS)/integration_figures.rpt 2>&1
	grep -E '^(SYNC|SE pins|MTBF)|slack' $(REPORTS)/integration_figures.rpt
