COMPACT_BUILD   ?= $(TSE_ROOT)/build/compact
COMPACT_SOURCE  := $(COMPACT_BUILD)/src
COMPACT_RESULTS := $(COMPACT_BUILD)/results
COMPACT_REPORTS := $(COMPACT_BUILD)/reports
COMPACT_LOGS    := $(COMPACT_BUILD)/logs
COMPACT_DEF     := $(COMPACT_RESULTS)/6_final.def
COMPACT_CONFIG  := $(TSE_ROOT)/flow/config_compact.mk
COMPACT_RTL      = $(sort $(wildcard $(COMPACT_SOURCE)/rtl/*.sv))

# The flow of the checkout, run in the derivative's folder on the 1.2 copy at
# the 1.0 period. As in the grade, logic is mapped in RVT, the flow's repairs
# may not choose LVT or SLVT logic, and the threshold step moves failing
# cones only.
COMPACT_MAKE = TSE_LOGIC_VT=RVT $(MAKE) --no-print-directory -C $(TSE_ROOT) \
               FLOW_BUILD=$(COMPACT_BUILD) FLOW_CONFIG=$(COMPACT_CONFIG) RTL='$(COMPACT_RTL)' \
               FLOW_DONT_USE='$(GRADE_DONT_USE)' FLOW_PLACE_HOOKS='$(GRADE_PLACE_HOOKS) $(TSE_ROOT)/flow/compact_global_place.tcl' \
               FLOW_CTS_HOOKS='$(TSE_ROOT)/flow/thresholds.tcl'

COMPACT_FLOW_TARGETS := synth floorplan place cts grt route final views equivalence picture \
                        layout-picture congestion clock-report clock-report-cts integration-figures

.PHONY: compact-source compact $(addprefix compact-,$(COMPACT_FLOW_TARGETS))

# COPY OF RELEASE 1.2
# The 1.1 and 1.2 patches on a copy of the checkout
compact-source:
	$(PYTHON) $(TSE_ROOT)/scripts/eco_source.py --root $(TSE_ROOT) --out $(COMPACT_SOURCE) \
	  --design $(COMPACT_BUILD)/design.json $(METAL_PATCHES)

$(addprefix compact-,$(COMPACT_FLOW_TARGETS)): compact-source
	$(COMPACT_MAKE) $(patsubst compact-%,%,$@)

compact: compact-final compact-views

# EARLY SIGN-OFF OF THE DERIVATIVE'S PLACEMENT
.PHONY: compact-early compact-trial compact-timing compact-power-sources compact-signoff compact-targets \
        compact-long-runs compact-handoff $(addprefix compact-,$(ECO_OWN_TARGETS))

compact-early: compact-place
	signoff run signoff/tse_compact.toml --early $(COMPACT_RESULTS)/3_place.def --out $(SIGNOFF_OUT)/early_compact

# TRIAL AT PLACEMENT AND GLOBAL ROUTE
# Each column's density on its placeable rows at global placement and after
# detailed placement, the worst paths by class, the timing on global routes
# and the congestion by layer and region.
COMPACT_CHECK = TSE_ROOT=$(TSE_ROOT) TSE_CONFIG=$(COMPACT_CONFIG) openroad -exit -no_splash $(TSE_ROOT)/scripts/check_floorplan.tcl

compact-trial: compact-grt compact-congestion
	@echo "GLOBAL PLACEMENT"
	@TSE_DEF=$(COMPACT_RESULTS)/3_3_place_gp.def $(COMPACT_CHECK) | grep -E '^(COLUMNS|PASS|FAIL) .*(column|street|utilization|gap|merge|tables|east)'
	@echo "DETAILED PLACEMENT"
	@TSE_DEF=$(COMPACT_RESULTS)/3_place.def $(COMPACT_CHECK) | grep -E '^(COLUMNS|PASS|FAIL) .*(column|street|utilization|gap|merge|tables|east)'
	@sed -n '/^PATH CLASSES placement$$/,/^  control/p;/^PATH CLASSES placement after thr/,/^  control/p' $(COMPACT_LOGS)/3_5_place_dp.log
	@cat $(COMPACT_REPORTS)/5_1_grt_wns.rpt

# TIMING OF THE DERIVATIVE: both modes, each in a session of its own
compact-timing:
	$(call layout_timing,func,$(FUNC_SDC),$(COMPACT_BUILD),941,compact)
	$(call layout_timing,shift,$(SHIFT_SDC),$(COMPACT_BUILD),941,compact)

# POWER FEED POINTS OF THE DERIVATIVE
# Generated from its routed grid; release checks that the committed file is
# current.
compact-power-sources:
	$(PYTHON) $(TSE_ROOT)/scripts/power_sources.py $(COMPACT_DEF) $(COMPACT_BUILD)/power_sources_compact.toml
	cmp $(COMPACT_BUILD)/power_sources_compact.toml $(TSE_ROOT)/signoff/power_sources_compact.toml || \
	  { echo "signoff/power_sources_compact.toml is not that of the derivative's grid"; false; }

# SIGN-OFF OF THE DERIVATIVE
compact-signoff: compact metal compact-source
	signoff run signoff/tse_compact.toml -D flow=$(patsubst $(TSE_ROOT)/%,%,$(FLOW_BUILD)) --out $(SIGNOFF_OUT)/tse_compact

# OWN SCRIPTS AND LONG RUNS ON THE DERIVATIVE'S COPY
# The floorplan check reads the derivative's flow settings, with its
# outline and utilization range.
COMPACT_TARGET_VARS = TARGETS_BUILD=$(COMPACT_BUILD)/targets TARGET_NETLIST=$(COMPACT_RESULTS)/6_final.v \
                      TARGET_DEF=$(COMPACT_DEF) TARGET_SPEF=$(COMPACT_RESULTS)/6_final.spef \
                      TARGET_PLACED=$(COMPACT_RESULTS)/3_place.def FLOW_BUILD=$(COMPACT_BUILD) \
                      TARGET_CONFIG=$(COMPACT_SOURCE)/flow/config_compact.mk

compact-targets: compact-source
	$(MAKE) -C $(COMPACT_SOURCE) targets $(COMPACT_TARGET_VARS)

$(addprefix compact-,$(ECO_OWN_TARGETS)): compact-source
	$(MAKE) -C $(COMPACT_SOURCE) $(patsubst compact-%,%,$@) $(COMPACT_TARGET_VARS)

compact-long-runs: compact-source
	$(MAKE) -C $(COMPACT_SOURCE) long-runs LONG_BUILD=$(COMPACT_BUILD)/long

# FURTHER DRC DRAWS ON THE DERIVATIVE
# Sign-off's drc on the default windows and on other draws, one seed a run,
# then the map of the die's windows that the draws checked together.
# DRC_CORES bounds each run's cores, so that draws can run beside other work;
# COMPACT_DRC_RUN names the draws to run now, where earlier ones are kept.
COMPACT_DRC_SEEDS ?= $(shell seq 1 24)
COMPACT_DRC_RUN   ?= default $(COMPACT_DRC_SEEDS)
COMPACT_DRC_DRAWS  = $(SIGNOFF_OUT)/compact_drc
DRC_CORES         ?= 15

.PHONY: compact-drc-draws compact-drc-windows

compact-drc-draws: compact metal compact-source
	mkdir -p $(COMPACT_DRC_DRAWS)
	for draw in $(COMPACT_DRC_RUN); do \
	  seed=$$( [ $$draw = default ] || echo "--seed $$draw" ); \
	  folder=$(COMPACT_DRC_DRAWS)/$$( [ $$draw = default ] && echo default || echo seed$$draw ); \
	  signoff run signoff/tse_compact.toml --only drc $$seed -j $(DRC_CORES) \
	    -D flow=$(patsubst $(TSE_ROOT)/%,%,$(FLOW_BUILD)) --out $$folder > $$folder.log 2>&1 || \
	    { tail -5 $$folder.log; exit 1; }; \
	done
	$(MAKE) compact-drc-windows

compact-drc-windows:
	$(KLAYOUT_PYTHON) $(TSE_ROOT)/scripts/drc_windows.py --def $(COMPACT_DEF) --json $(COMPACT_DRC_DRAWS)/windows.json \
	  $(addprefix --macro-lef $(PLATFORM_LEF)/,fakeram7_128x64.lef fakeram7_64x256.lef) \
	  $(COMPACT_DRC_DRAWS)/default $(addprefix $(COMPACT_DRC_DRAWS)/seed,$(COMPACT_DRC_SEEDS))
