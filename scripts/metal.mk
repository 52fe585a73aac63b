METAL_BUILD   ?= $(TSE_ROOT)/build/metal
METAL_SOURCE  := $(METAL_BUILD)/src
METAL_SYNTH   := $(METAL_BUILD)/synth
METAL_RESULTS := $(METAL_BUILD)/results
METAL_REPORTS := $(METAL_BUILD)/reports
METAL_LOGS    := $(METAL_BUILD)/logs
METAL_NETLIST := $(METAL_SYNTH)/tse.v
METAL_DEF     := $(METAL_RESULTS)/6_final.def

# The 1.1 patches, then those of release 1.2, in the order they apply
METAL_PATCHES := $(ECO_PATCHES) $(addprefix $(TSE_ROOT)/metal/,result_take.patch id_release_1_2.patch) \
                 $(wildcard $(addprefix $(TSE_ROOT)/metal/,tb_result_take.patch reset_check_id.patch))

.PHONY: metal-source metal-synth

# PATCHED COPY
metal-source:
	$(PYTHON) $(TSE_ROOT)/scripts/eco_source.py --root $(TSE_ROOT) --out $(METAL_SOURCE) \
	  --design $(METAL_BUILD)/design.json $(METAL_PATCHES)

# SYNTHESIS OF THE PATCHED RTL
# This netlist is the equivalence reference of the metal-only change.
metal-synth: $(METAL_NETLIST)

$(METAL_SYNTH)/inputs.sha: metal-source
	$(call content_stamp,$(sort $(wildcard $(METAL_SOURCE)/rtl/*.sv)) $(FUNC_SDC) $(TSE_ROOT)/tools/synth.tcl,$(LANES) $(SYNTH_VERSION))

$(METAL_NETLIST): $(METAL_SYNTH)/inputs.sha
	rm -rf $(METAL_SYNTH)/hints $(METAL_NETLIST)
	$(SYNTH_RUN) $(METAL_SYNTH) $(LANES) $(FLOW_THREADS) $(FUNC_SDC) $(sort $(wildcard $(METAL_SOURCE)/rtl/*.sv)) \
	  > $(METAL_SYNTH)/synth.log 2>&1 || { tail -30 $(METAL_SYNTH)/synth.log; false; }
	$(call synth_sdc_check,$(METAL_SYNTH))
	$(call synth_summary,$(METAL_SYNTH))

# METAL-ONLY CHANGE ON THE 1.1 LAYOUT
# The edit rewires spares and design pins in the 1.1 database, the changed
# nets are routed in a scratch session that holds every other wire, and the
# routing is spliced into the edited DEF.
METAL_ENV = TSE_ROOT=$(TSE_ROOT) TSE_ECO_RESULTS=$(ECO_RESULTS) TSE_METAL_RESULTS=$(METAL_RESULTS) \
            TSE_METAL_REPORTS=$(METAL_REPORTS) $(PNR_FLOW_VARS)
METAL_SCRIPTS := $(addprefix $(TSE_ROOT)/flow/,metal.tcl metal_route.tcl metal_finish.tcl metal_setup.tcl eco_setup.tcl) \
                 $(TSE_ROOT)/scripts/metal_splice.py

METAL_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
             DESIGN_CONFIG=$(TSE_ROOT)/flow/config.mk WORK_HOME=$(METAL_BUILD) \
             RESULTS_DIR=$(METAL_RESULTS) LOG_DIR=$(METAL_LOGS) REPORTS_DIR=$(METAL_REPORTS) \
             OBJECTS_DIR=$(METAL_BUILD)/objects TSE_ROOT=$(TSE_ROOT) NUM_CORES=$(FLOW_THREADS) $(PNR_FLOW_VARS)

.PHONY: metal metal-timing metal-views metal-signoff metal-targets metal-long-runs metal-unfilled

metal: $(METAL_RESULTS)/6_final.gds

$(METAL_BUILD)/metal.sha: $(ECO_DEF) FORCE
	@mkdir -p $(METAL_BUILD)
	$(call content_stamp,$(ECO_DEF) $(METAL_SCRIPTS),$(PNR_VERSION))

$(METAL_DEF): $(METAL_BUILD)/metal.sha
	mkdir -p $(METAL_RESULTS) $(METAL_REPORTS) $(METAL_LOGS)
	rm -f $(METAL_RESULTS)/6_* $(METAL_RESULTS)/metal_* $(METAL_REPORTS)/metal_*
	$(METAL_ENV) $(PNR_RUN) $(TSE_ROOT)/flow/metal.tcl > $(METAL_LOGS)/metal.log 2>&1 || { tail -20 $(METAL_LOGS)/metal.log; false; }
	$(METAL_ENV) $(PNR_RUN) $(TSE_ROOT)/flow/metal_route.tcl > $(METAL_LOGS)/metal_route.log 2>&1 || \
	  { tail -20 $(METAL_LOGS)/metal_route.log; false; }
	$(PYTHON) $(TSE_ROOT)/scripts/metal_splice.py --edited $(METAL_RESULTS)/metal_edited.def \
	  --routed $(METAL_RESULTS)/metal_routed_scratch.def --nets $(METAL_RESULTS)/metal_nets.txt \
	  --out $(METAL_RESULTS)/metal_routed.def
	$(METAL_ENV) $(PNR_RUN) $(TSE_ROOT)/flow/metal_finish.tcl > $(METAL_LOGS)/metal_finish.log 2>&1 || \
	  { tail -20 $(METAL_LOGS)/metal_finish.log; false; }
	grep -h -E '^METAL: ' $(METAL_LOGS)/metal.log $(METAL_LOGS)/metal_route.log

$(METAL_RESULTS)/6_final.gds: $(METAL_DEF)
	$(METAL_ORFS) do-gds

# TIMING BEFORE AND AFTER
# Each mode in a session of its own. The 1.2 reports also give the two
# endpoints that read cor_ready through the change.
define metal_timing
	TSE_ROOT=$(TSE_ROOT) $(PNR_FLOW_VARS) TSE_TIMING_ODB=$(1)/6_final.odb TSE_TIMING_SPEF=$(1)/6_final.spef TSE_TIMING_SDC=$(3) \
	  TSE_TIMING_MODE=$(2) TSE_TIMING_REPORT=$(METAL_REPORTS)/timing_$(4)_$(2).rpt \
	  $(PNR_RUN) $(TSE_ROOT)/flow/$(5).tcl > $(METAL_LOGS)/timing_$(4)_$(2).log 2>&1 || \
	  { tail -20 $(METAL_LOGS)/timing_$(4)_$(2).log; false; }
	head -4 $(METAL_REPORTS)/timing_$(4)_$(2).rpt
	grep -E '^(load select|fourth beat|status enable) ' $(METAL_REPORTS)/timing_$(4)_$(2).rpt || [ $(5) = eco_timing ]
endef

metal-timing: $(METAL_DEF)
	$(call metal_timing,$(ECO_RESULTS),func,$(FUNC_SDC),release_1_1,eco_timing)
	$(call metal_timing,$(ECO_RESULTS),shift,$(SHIFT_SDC),release_1_1,eco_timing)
	$(call metal_timing,$(METAL_RESULTS),func,$(FUNC_SDC),release_1_2,metal_timing)
	$(call metal_timing,$(METAL_RESULTS),shift,$(SHIFT_SDC),release_1_2,metal_timing)

# HAND-OFF VIEWS OF THE 1.2 LAYOUT
metal-views: $(METAL_RESULTS)/tse.lef

$(METAL_BUILD)/views.sha: $(METAL_DEF) FORCE
	$(call content_stamp,$(METAL_DEF) $(TSE_ROOT)/flow/views.tcl $(FUNC_SDC),$(PNR_VERSION))

$(METAL_RESULTS)/tse.lef: $(METAL_BUILD)/views.sha
	for corner in SS TT FF; do \
	  TSE_CORNER=$$corner TSE_SDC=$(FUNC_SDC) RESULTS_DIR=$(METAL_RESULTS) \
	    $(PNR_RUN) $(TSE_ROOT)/flow/views.tcl > $(METAL_LOGS)/views_$$corner.log 2>&1 || \
	    { tail -20 $(METAL_LOGS)/views_$$corner.log; exit 1; }; \
	done

# SIGN-OFF OF THE 1.2 LAYOUT
metal-signoff: metal metal-views metal-source metal-synth metal-unfilled
	signoff run signoff/tse_metal.toml -D flow=$(patsubst $(TSE_ROOT)/%,%,$(FLOW_BUILD)) --out $(SIGNOFF_OUT)/tse_metal

# OWN SCRIPTS AND LONG RUNS ON THE 1.2 COPY
# A metal-only layout keeps its fill, and the floorplan check counts fill
# as logic, so it reads a copy of the DEF without fill.
metal-unfilled: $(METAL_RESULTS)/unfilled.def

$(METAL_RESULTS)/unfilled.def: $(METAL_DEF) $(TSE_ROOT)/scripts/remove_fill.py
	$(PYTHON) $(TSE_ROOT)/scripts/remove_fill.py --def $(METAL_DEF) --out $@

METAL_TARGET_VARS = TARGETS_BUILD=$(METAL_BUILD)/targets TARGET_NETLIST=$(METAL_RESULTS)/6_final.v \
                    TARGET_DEF=$(METAL_DEF) TARGET_SPEF=$(METAL_RESULTS)/6_final.spef \
                    TARGET_PLACED=$(METAL_RESULTS)/unfilled.def FLOW_BUILD=$(METAL_BUILD)

.PHONY: $(addprefix metal-,$(ECO_OWN_TARGETS))

metal-targets: metal-source metal-unfilled
	$(MAKE) -C $(METAL_SOURCE) targets $(METAL_TARGET_VARS)

$(addprefix metal-,$(ECO_OWN_TARGETS)): metal-source
	$(MAKE) -C $(METAL_SOURCE) $(patsubst metal-%,%,$@) $(METAL_TARGET_VARS)

metal-long-runs: metal-source
	$(MAKE) -C $(METAL_SOURCE) long-runs LONG_BUILD=$(METAL_BUILD)/long

# FURTHER DRC DRAWS ON THE 1.2 LAYOUT
# Sign-off's drc on other windows, one seed a run, then the windows that
# hold a changed wire and the draws that checked each. The map fails while
# a changed window is unchecked. The seeds reach the changed windows that
# the default draw misses.
METAL_DRC_SEEDS ?= 4 31 58
METAL_DRC_DRAWS  = $(SIGNOFF_OUT)/metal_drc

.PHONY: metal-drc-draws metal-drc-windows

metal-drc-draws: metal
	mkdir -p $(METAL_DRC_DRAWS)
	for draw in default $(METAL_DRC_SEEDS); do \
	  seed=$$( [ $$draw = default ] || echo "--seed $$draw" ); \
	  folder=$(METAL_DRC_DRAWS)/$$( [ $$draw = default ] && echo default || echo seed$$draw ); \
	  signoff run signoff/tse_metal.toml --only drc $$seed -D flow=$(patsubst $(TSE_ROOT)/%,%,$(FLOW_BUILD)) \
	    --out $$folder > $$folder.log 2>&1 || { tail -5 $$folder.log; exit 1; }; \
	done
	$(MAKE) metal-drc-windows

metal-drc-windows:
	$(KLAYOUT_PYTHON) $(TSE_ROOT)/scripts/eco_windows.py --release $(ECO_DEF) --eco $(METAL_DEF) --metal-only \
	  --nets $(METAL_RESULTS)/metal_nets.txt $(addprefix --lef ,$(CELL_LEFS)) \
	  --json $(METAL_DRC_DRAWS)/metal_windows.json \
	  $(METAL_DRC_DRAWS)/default $(addprefix $(METAL_DRC_DRAWS)/seed,$(METAL_DRC_SEEDS))

# PICTURE OF THE 1.2 CHANGE
.PHONY: metal-picture

metal-picture: $(METAL_REPORTS)/metal_change.png

$(METAL_REPORTS)/metal_change.png: $(METAL_DEF) $(ECO_DEF) $(METAL_RESULTS)/metal_nets.txt \
                                   $(addprefix $(TSE_ROOT)/scripts/,metal_picture.py eco_picture.py eco_windows.py drc_windows.py)
	QT_QPA_PLATFORM=offscreen $(KLAYOUT_PYTHON) $(TSE_ROOT)/scripts/metal_picture.py --def $(METAL_DEF) \
	  --release $(ECO_DEF) --nets $(METAL_RESULTS)/metal_nets.txt \
	  $(addprefix --lef $(PLATFORM_LEF)/,$(PICTURE_LEFS)) --out $@ --width 1200
	test -s $@
