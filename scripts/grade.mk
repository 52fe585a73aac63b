GRADE_BUILD   ?= $(TSE_ROOT)/build/grade
GRADE_SOURCE  := $(GRADE_BUILD)/src
GRADE_RESULTS := $(GRADE_BUILD)/results
GRADE_REPORTS := $(GRADE_BUILD)/reports
GRADE_LOGS    := $(GRADE_BUILD)/logs
GRADE_DEF     := $(GRADE_RESULTS)/6_final.def
GRADE_CLK_PS  := 833
GRADE_RTL      = $(sort $(wildcard $(GRADE_SOURCE)/rtl/*.sv))

# THRESHOLDS
# The grade's logic is mapped in RVT. The flow's repairs may not choose LVT
# or SLVT logic, so only the threshold step moves cells there. The tree's
# LVT buffers and the SLVT clock gates stay free.
GRADE_LOGIC      := A2O1A1* AND* AO* OA* OR* NAND* NOR* INV* CKINVDC* FA* HA* HB* MAJ* O2A1O1I* XNOR* XOR* \
                    BUFx2_* BUFx3_* BUFx4f_* BUFx5_* BUFx6f_* BUFx10_* BUFx12_* BUFx16f_* BUFx24_*
GRADE_DONT_USE   := $(FLOW_DONT_USE) $(foreach vt,L SL,$(addsuffix ASAP7_75t_$(vt),$(GRADE_LOGIC))) \
                    BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
GRADE_PLACE_HOOKS := $(addprefix $(TSE_ROOT)/flow/,grade_global_place.tcl grade_place.tcl spare_groups.tcl thresholds.tcl \
                       path_classes.tcl)

# The flow of the checkout, run in the grade's folder on the grade's copy at
# the grade's period
GRADE_MAKE = TSE_CLK_PS=$(GRADE_CLK_PS) TSE_LOGIC_VT=RVT $(MAKE) --no-print-directory -C $(TSE_ROOT) \
             FLOW_BUILD=$(GRADE_BUILD) FLOW_CONFIG=$(TSE_ROOT)/flow/config_1200.mk RTL='$(GRADE_RTL)' \
             FLOW_DONT_USE='$(GRADE_DONT_USE)' FLOW_PLACE_HOOKS='$(GRADE_PLACE_HOOKS)' \
             FLOW_CTS_HOOKS='$(TSE_ROOT)/flow/thresholds.tcl'

GRADE_FLOW_TARGETS := synth floorplan place cts grt route final views equivalence picture \
                      layout-picture congestion clock-report clock-report-cts integration-figures

.PHONY: grade-source grade grade-timing grade-signoff grade-targets grade-long-runs grade-power-sources \
        $(addprefix grade-,$(GRADE_FLOW_TARGETS))

# COPY OF RELEASE 1.2
# The 1.1 and 1.2 patches on a copy of the checkout, described with clk at
# the grade's period
grade-source:
	$(PYTHON) $(TSE_ROOT)/scripts/eco_source.py --root $(TSE_ROOT) --out $(GRADE_SOURCE) \
	  --design $(GRADE_BUILD)/design.json --period-ns $(GRADE_CLK_PS)e-3 $(METAL_PATCHES)

$(addprefix grade-,$(GRADE_FLOW_TARGETS)): grade-source
	$(GRADE_MAKE) $(patsubst grade-%,%,$@)

grade: grade-final grade-views

# EARLY SIGN-OFF OF THE GRADE'S PLACEMENT
.PHONY: grade-early

grade-early: grade-place
	signoff run signoff/tse_1200.toml --early $(GRADE_RESULTS)/3_place.def --out $(SIGNOFF_OUT)/early_1200

# TRIAL ON THE RELEASED PLACEMENT
# The 1.0 placement timed at the grade's period, by path class, before and
# after the threshold step
.PHONY: grade-trial

grade-trial: $(RESULTS)/3_place.odb
	@mkdir -p $(GRADE_LOGS)
	TSE_ROOT=$(TSE_ROOT) TSE_CLK_PS=$(GRADE_CLK_PS) $(PNR_FLOW_VARS) TSE_TRIAL_ODB=$(RESULTS)/3_place.odb \
	  $(PNR_RUN) $(TSE_ROOT)/flow/grade_trial.tcl > $(GRADE_LOGS)/grade_trial.log 2>&1 || \
	  { tail -20 $(GRADE_LOGS)/grade_trial.log; false; }
	grep -E '^(PATH CLASSES|  |THRESHOLDS)' $(GRADE_LOGS)/grade_trial.log

# TIMING OF THE GRADE
# Both modes, each in a session of its own, with the three endpoints that
# read cor_ready named. The arguments are the mode, its constraints, the
# build folder, the clk period in ps and the report's name.
define layout_timing
	@mkdir -p $(3)/logs
	TSE_ROOT=$(TSE_ROOT) TSE_CLK_PS=$(4) $(PNR_FLOW_VARS) TSE_TIMING_ODB=$(3)/results/6_final.odb \
	  TSE_TIMING_SPEF=$(3)/results/6_final.spef TSE_TIMING_SDC=$(2) TSE_TIMING_MODE=$(1) \
	  TSE_TIMING_REPORT=$(3)/reports/timing_$(5)_$(1).rpt \
	  $(PNR_RUN) $(TSE_ROOT)/flow/grade_timing.tcl > $(3)/logs/timing_$(5)_$(1).log 2>&1 || \
	  { tail -20 $(3)/logs/timing_$(5)_$(1).log; false; }
	head -4 $(3)/reports/timing_$(5)_$(1).rpt
	grep -E '^(load select|fourth beat|status enable) ' $(3)/reports/timing_$(5)_$(1).rpt || [ $(1) = shift ]
endef

grade-timing:
	$(call layout_timing,func,$(FUNC_SDC),$(GRADE_BUILD),$(GRADE_CLK_PS),grade)
	$(call layout_timing,shift,$(SHIFT_SDC),$(GRADE_BUILD),$(GRADE_CLK_PS),grade)

# POWER FEED POINTS OF THE GRADE
# Generated from the grade's routed grid; release checks that the committed
# file is current.
grade-power-sources:
	$(PYTHON) $(TSE_ROOT)/scripts/power_sources.py $(GRADE_DEF) $(GRADE_BUILD)/power_sources_1200.toml
	cmp $(GRADE_BUILD)/power_sources_1200.toml $(TSE_ROOT)/signoff/power_sources_1200.toml || \
	  { echo "signoff/power_sources_1200.toml is not that of the grade's grid"; false; }

# SIGN-OFF OF THE GRADE
grade-signoff: grade metal grade-source
	signoff run signoff/tse_1200.toml -D flow=$(patsubst $(TSE_ROOT)/%,%,$(FLOW_BUILD)) --out $(SIGNOFF_OUT)/tse_1200

# OWN SCRIPTS AND LONG RUNS ON THE GRADE'S COPY
# The scripts read the grade's layout at its period. The long runs are
# zero-delay runs of the same RTL, and keep the bench's own clock.
GRADE_TARGET_VARS = TARGETS_BUILD=$(GRADE_BUILD)/targets TARGET_NETLIST=$(GRADE_RESULTS)/6_final.v \
                    TARGET_DEF=$(GRADE_DEF) TARGET_SPEF=$(GRADE_RESULTS)/6_final.spef \
                    TARGET_PLACED=$(GRADE_RESULTS)/3_place.def FLOW_BUILD=$(GRADE_BUILD)

.PHONY: $(addprefix grade-,$(ECO_OWN_TARGETS))

grade-targets: grade-source
	TSE_CLK_PS=$(GRADE_CLK_PS) $(MAKE) -C $(GRADE_SOURCE) targets $(GRADE_TARGET_VARS)

$(addprefix grade-,$(ECO_OWN_TARGETS)): grade-source
	TSE_CLK_PS=$(GRADE_CLK_PS) $(MAKE) -C $(GRADE_SOURCE) $(patsubst grade-%,%,$@) $(GRADE_TARGET_VARS)

grade-long-runs: grade-source
	$(MAKE) -C $(GRADE_SOURCE) long-runs LONG_BUILD=$(GRADE_BUILD)/long
