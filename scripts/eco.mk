ECO_BUILD    ?= $(TSE_ROOT)/build/eco
ECO_SOURCE   := $(ECO_BUILD)/src
ECO_SYNTH    := $(ECO_BUILD)/synth
ECO_RESULTS  := $(ECO_BUILD)/results
ECO_REPORTS  := $(ECO_BUILD)/reports
ECO_LOGS     := $(ECO_BUILD)/logs
ECO_NETLIST  := $(ECO_SYNTH)/tse.v
ECO_DEF      := $(ECO_RESULTS)/6_final.def
SHIFT_SDC    := $(TSE_ROOT)/constraints/shift.sdc

# The patches in the order they apply to the released sources
ECO_PATCHES  := $(TSE_ROOT)/eco/id_register.patch $(TSE_ROOT)/eco/tb_id_register.patch \
                $(TSE_ROOT)/eco/reset_check_id.patch

ECO_ENV = TSE_ROOT=$(TSE_ROOT) TSE_RELEASE=$(RESULTS) TSE_ECO_RESULTS=$(ECO_RESULTS) TSE_ECO_REPORTS=$(ECO_REPORTS) \
          TSE_ECO_TARGET=$(ECO_BUILD)/target.v TSE_SDC=$(FUNC_SDC) TSE_SHIFT_SDC=$(SHIFT_SDC) $(PNR_FLOW_VARS)

ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=$(TSE_ROOT)/flow/config.mk WORK_HOME=$(ECO_BUILD) \
           RESULTS_DIR=$(ECO_RESULTS) LOG_DIR=$(ECO_LOGS) REPORTS_DIR=$(ECO_REPORTS) OBJECTS_DIR=$(ECO_BUILD)/objects \
           TSE_ROOT=$(TSE_ROOT) NUM_CORES=$(FLOW_THREADS) $(PNR_FLOW_VARS)

.PHONY: eco-source eco-synth eco eco-views eco-timing eco-signoff eco-targets eco-long-runs $(addprefix eco-,$(ECO_OWN_TARGETS))

# PATCHED COPY
# The whole checkout is copied and patched, so that every own script and
# bench run from the copy sees the patched design.
eco-source:
	$(PYTHON) $(TSE_ROOT)/scripts/eco_source.py --root $(TSE_ROOT) --out $(ECO_SOURCE) \
	  --design $(ECO_BUILD)/design.json $(ECO_PATCHES)

# SYNTHESIS OF THE PATCHED RTL
eco-synth: $(ECO_NETLIST)

$(ECO_SYNTH)/inputs.sha: eco-source
	$(call content_stamp,$(sort $(wildcard $(ECO_SOURCE)/rtl/*.sv)) $(FUNC_SDC) $(TSE_ROOT)/tools/synth.tcl,$(LANES) $(SYNTH_VERSION))

$(ECO_NETLIST): $(ECO_SYNTH)/inputs.sha
	rm -rf $(ECO_SYNTH)/hints $(ECO_NETLIST)
	$(SYNTH_RUN) $(ECO_SYNTH) $(LANES) $(FLOW_THREADS) $(FUNC_SDC) $(sort $(wildcard $(ECO_SOURCE)/rtl/*.sv)) \
	  > $(ECO_SYNTH)/synth.log 2>&1 || { tail -30 $(ECO_SYNTH)/synth.log; false; }
	$(call synth_sdc_check,$(ECO_SYNTH))
	$(call synth_summary,$(ECO_SYNTH))

# TARGET NETLIST
# The patched netlist takes the release's register cells, scan chains and
# scan enable, so that only the changed logic differs from the layout.
$(ECO_BUILD)/target.sha: $(ECO_NETLIST) $(RESULTS)/6_final.def FORCE
	$(call content_stamp,$(ECO_NETLIST) $(RESULTS)/6_final.v $(TSE_ROOT)/scripts/eco_target.py,)

$(ECO_BUILD)/target.v: $(ECO_BUILD)/target.sha
	$(PYTHON) $(TSE_ROOT)/scripts/eco_target.py --new $(ECO_NETLIST) --routed $(RESULTS)/6_final.v --out $@

# ECO ON THE RELEASED LAYOUT
# The functional patch, spares, placement and routing of the change, repair
# in both modes, then fill and the final files.
ECO_SCRIPTS := $(addprefix $(TSE_ROOT)/flow/,eco.tcl eco_shift.tcl eco_finish.tcl eco_setup.tcl spare_groups.tcl) \
               $(TSE_ROOT)/tools/eco_hooks.tcl

eco: $(ECO_RESULTS)/6_final.gds

$(ECO_BUILD)/eco.sha: $(ECO_BUILD)/target.v FORCE
	$(call content_stamp,$(ECO_BUILD)/target.v $(RESULTS)/6_final.def $(ECO_SCRIPTS),$(PNR_VERSION))

$(ECO_DEF): $(ECO_BUILD)/eco.sha
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	rm -f $(ECO_RESULTS)/6_* $(ECO_RESULTS)/eco_* $(ECO_REPORTS)/eco_*
	$(ECO_ENV) $(PNR_RUN) $(TSE_ROOT)/flow/eco.tcl > $(ECO_LOGS)/eco.log 2>&1 || { tail -20 $(ECO_LOGS)/eco.log; false; }
	$(ECO_ENV) $(PNR_RUN) $(TSE_ROOT)/flow/eco_shift.tcl > $(ECO_LOGS)/eco_shift.log 2>&1 || { tail -20 $(ECO_LOGS)/eco_shift.log; false; }
	$(ECO_ENV) $(PNR_RUN) $(TSE_ROOT)/flow/eco_finish.tcl > $(ECO_LOGS)/eco_finish.log 2>&1 || { tail -20 $(ECO_LOGS)/eco_finish.log; false; }
	grep -h -E '^ECO: [0-9]' $(ECO_LOGS)/eco.log $(ECO_LOGS)/eco_finish.log
	cat $(ECO_REPORTS)/eco_2_repaired_func.rpt $(ECO_REPORTS)/eco_2_repaired_shift.rpt

$(ECO_RESULTS)/6_final.gds: $(ECO_DEF)
	$(ECO_ORFS) do-gds

# HAND-OFF VIEWS OF THE ECO LAYOUT
eco-views: $(ECO_RESULTS)/tse.lef

$(ECO_BUILD)/views.sha: $(ECO_DEF) FORCE
	$(call content_stamp,$(ECO_DEF) $(TSE_ROOT)/flow/views.tcl $(FUNC_SDC),$(PNR_VERSION))

$(ECO_RESULTS)/tse.lef: $(ECO_BUILD)/views.sha
	for corner in SS TT FF; do \
	  TSE_CORNER=$$corner TSE_SDC=$(FUNC_SDC) RESULTS_DIR=$(ECO_RESULTS) \
	    $(PNR_RUN) $(TSE_ROOT)/flow/views.tcl > $(ECO_LOGS)/views_$$corner.log 2>&1 || \
	    { tail -20 $(ECO_LOGS)/views_$$corner.log; exit 1; }; \
	done

# TIMING BEFORE AND AFTER
# Each mode in a session of its own, on the release's and the ECO's
# extracted parasitics.
define eco_timing
	TSE_ROOT=$(TSE_ROOT) $(PNR_FLOW_VARS) TSE_TIMING_ODB=$(1)/6_final.odb TSE_TIMING_SPEF=$(1)/6_final.spef TSE_TIMING_SDC=$(3) \
	  TSE_TIMING_MODE=$(2) TSE_TIMING_REPORT=$(ECO_REPORTS)/timing_$(4)_$(2).rpt \
	  $(PNR_RUN) $(TSE_ROOT)/flow/eco_timing.tcl > $(ECO_LOGS)/timing_$(4)_$(2).log 2>&1
	head -4 $(ECO_REPORTS)/timing_$(4)_$(2).rpt
endef

eco-timing: $(ECO_DEF)
	$(call eco_timing,$(RESULTS),func,$(FUNC_SDC),release)
	$(call eco_timing,$(RESULTS),shift,$(SHIFT_SDC),release)
	$(call eco_timing,$(ECO_RESULTS),func,$(FUNC_SDC),eco)
	$(call eco_timing,$(ECO_RESULTS),shift,$(SHIFT_SDC),eco)

# SIGN-OFF OF THE ECO LAYOUT
eco-signoff: eco eco-views eco-source
	signoff run signoff/tse_eco.toml -D flow=$(patsubst $(TSE_ROOT)/%,%,$(FLOW_BUILD)) --out $(SIGNOFF_OUT)/tse_eco

# OWN SCRIPTS AND LONG RUNS ON THE PATCHED COPY
# The floorplan check judges the ECO placement before fill.
ECO_TARGET_VARS = TARGETS_BUILD=$(ECO_BUILD)/targets TARGET_NETLIST=$(ECO_RESULTS)/6_final.v \
                  TARGET_DEF=$(ECO_DEF) TARGET_SPEF=$(ECO_RESULTS)/6_final.spef \
                  TARGET_PLACED=$(ECO_RESULTS)/eco_placed.def FLOW_BUILD=$(ECO_BUILD)

ECO_OWN_TARGETS := scan-flush reset-check power-ratios clock-check floorplan-check-placed

eco-targets: eco-source
	$(MAKE) -C $(ECO_SOURCE) targets $(ECO_TARGET_VARS)

$(addprefix eco-,$(ECO_OWN_TARGETS)): eco-source
	$(MAKE) -C $(ECO_SOURCE) $(patsubst eco-%,%,$@) $(ECO_TARGET_VARS)

eco-long-runs: eco-source
	$(MAKE) -C $(ECO_SOURCE) long-runs LONG_BUILD=$(ECO_BUILD)/long

# PICTURE OF THE ECO
.PHONY: eco-picture

eco-picture: $(ECO_REPORTS)/eco_cells.png

$(ECO_REPORTS)/eco_cells.png: $(ECO_DEF) $(ECO_REPORTS)/eco_cells.rpt \
                              $(addprefix $(TSE_ROOT)/scripts/,eco_picture.py eco_windows.py drc_windows.py)
	QT_QPA_PLATFORM=offscreen $(KLAYOUT_PYTHON) $(TSE_ROOT)/scripts/eco_picture.py --def $(ECO_DEF) \
	  --cells $(ECO_REPORTS)/eco_cells.rpt --released $(ECO_RESULTS)/released_cells.txt \
	  $(addprefix --lef $(PLATFORM_LEF)/,$(PICTURE_LEFS)) --out $@ --width 800
	test -s $@

# FURTHER DRC DRAWS ON THE ECO LAYOUT
# Sign-off's drc on other windows, one seed a run, then the windows that hold
# an ECO change and the draws that checked each. The map fails while a
# changed window is unchecked.
ECO_DRC_SEEDS ?= $(shell seq 1 25) 26 27 36 37 42
ECO_DRC_DRAWS  = $(SIGNOFF_OUT)/eco_drc
CELL_LEFS     := $(addprefix $(PLATFORM_LEF)/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef \
                   asap7sc7p5t_28_SL_1x_220121a.lef)

.PHONY: eco-drc-draws eco-drc-windows

eco-drc-draws: eco
	mkdir -p $(ECO_DRC_DRAWS)
	for draw in default $(ECO_DRC_SEEDS); do \
	  seed=$$( [ $$draw = default ] || echo "--seed $$draw" ); \
	  folder=$(ECO_DRC_DRAWS)/$$( [ $$draw = default ] && echo default || echo seed$$draw ); \
	  signoff run signoff/tse_eco.toml --only drc $$seed -D flow=$(patsubst $(TSE_ROOT)/%,%,$(FLOW_BUILD)) \
	    --out $$folder > $$folder.log 2>&1 || { tail -5 $$folder.log; exit 1; }; \
	done
	$(MAKE) eco-drc-windows

eco-drc-windows:
	$(KLAYOUT_PYTHON) $(TSE_ROOT)/scripts/eco_windows.py --release $(RESULTS)/6_final.def --eco $(ECO_DEF) \
	  --cells $(ECO_REPORTS)/eco_cells.rpt $(addprefix --lef ,$(CELL_LEFS)) --json $(ECO_DRC_DRAWS)/eco_windows.json \
	  $(ECO_DRC_DRAWS)/default $(addprefix $(ECO_DRC_DRAWS)/seed,$(ECO_DRC_SEEDS))
