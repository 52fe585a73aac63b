POWER_BUILD   ?= $(TSE_ROOT)/build/power
POWER_SOURCE  := $(POWER_BUILD)/src
POWER_RESULTS := $(POWER_BUILD)/results
POWER_REPORTS := $(POWER_BUILD)/reports
POWER_LOGS    := $(POWER_BUILD)/logs
POWER_DEF     := $(POWER_RESULTS)/6_final.def
POWER_CONFIG  := $(TSE_ROOT)/flow/config_power.mk
POWER_RTL      = $(sort $(wildcard $(POWER_SOURCE)/rtl/*.sv))

# The 1.1 and 1.2 patches, then those of release 1.3 in the order they apply
POWER_PATCHES := $(METAL_PATCHES) $(addprefix $(TSE_ROOT)/power/,id_release_1_3.patch tb_id_release_1_3.patch \
                   reset_check_id.patch unit_gates.patch capture_sram_gate.patch)

# Standard-cell power of release 1.2 from the power-ratio script: the
# quarter-load target is 90% of its 4.52 mW, and full load and idle may not
# rise.
POWER_BOUNDS := --bound quarter=4.07 --bound full=13.63 --bound idle=1.62

# The flow of the checkout, run in the release's folder on the 1.3 copy. As
# in the grade, logic is mapped in RVT, the flow's repairs may not choose
# LVT or SLVT logic, and the threshold step moves failing cones only.
POWER_MAKE = TSE_LOGIC_VT=RVT $(MAKE) --no-print-directory -C $(TSE_ROOT) \
             FLOW_BUILD=$(POWER_BUILD) FLOW_CONFIG=$(POWER_CONFIG) RTL='$(POWER_RTL)' \
             FLOW_DONT_USE='$(GRADE_DONT_USE)' FLOW_FLOORPLAN_HOOKS='$(TSE_ROOT)/flow/power_floorplan.tcl' \
             FLOW_PLACE_HOOKS='$(GRADE_PLACE_HOOKS) $(addprefix $(TSE_ROOT)/flow/,power_global_place.tcl synchronizers.tcl)' \
             FLOW_CTS_HOOKS='$(addprefix $(TSE_ROOT)/flow/,thresholds.tcl synchronizers.tcl power_cts_prepare.tcl \
                             power_cts_finish.tcl)' TSE_SYNC_MASTER=SDFHx1_ASAP7_75t_L

POWER_FLOW_TARGETS := synth floorplan place cts grt route final views equivalence picture \
                      layout-picture congestion clock-report clock-report-cts integration-figures

.PHONY: power-source power $(addprefix power-,$(POWER_FLOW_TARGETS))

# COPY OF RELEASE 1.3
power-source:
	$(PYTHON) $(TSE_ROOT)/scripts/eco_source.py --root $(TSE_ROOT) --out $(POWER_SOURCE) \
	  --design $(POWER_BUILD)/design.json $(POWER_PATCHES)

$(addprefix power-,$(POWER_FLOW_TARGETS)): power-source
	$(POWER_MAKE) $(patsubst power-%,%,$@)

power: power-final power-views

# EARLY SIGN-OFF OF THE PLACEMENT
.PHONY: power-early power-timing power-power-sources power-signoff power-targets power-long-runs \
        power-breakdown power-baseline $(addprefix power-,$(ECO_OWN_TARGETS))

power-early: power-place
	signoff run signoff/tse_power.toml --early $(POWER_RESULTS)/3_place.def --out $(SIGNOFF_OUT)/early_power

# TIMING OF THE LAYOUT: both modes, each in a session of its own
power-timing:
	$(call layout_timing,func,$(FUNC_SDC),$(POWER_BUILD),941,power)
	$(call layout_timing,shift,$(SHIFT_SDC),$(POWER_BUILD),941,power)

# POWER FEED POINTS
# The grid and bump plan are those of 1.0, so the committed feed points must
# equal those of the routed grid.
power-power-sources:
	$(PYTHON) $(TSE_ROOT)/scripts/power_sources.py $(POWER_DEF) $(POWER_BUILD)/power_sources.toml
	cmp $(POWER_BUILD)/power_sources.toml $(TSE_ROOT)/signoff/power_sources.toml || \
	  { echo "signoff/power_sources.toml is not that of the 1.3 grid"; false; }

# SIGN-OFF
power-signoff: power metal power-source
	signoff run signoff/tse_power.toml -D flow=$(patsubst $(TSE_ROOT)/%,%,$(FLOW_BUILD)) --out $(SIGNOFF_OUT)/tse_power

# OWN SCRIPTS AND LONG RUNS ON THE 1.3 COPY
# Only these targets pass the power bounds of 1.3 to the power-ratio script.
POWER_TARGET_VARS = TARGETS_BUILD=$(POWER_BUILD)/targets TARGET_NETLIST=$(POWER_RESULTS)/6_final.v \
                    TARGET_DEF=$(POWER_DEF) TARGET_SPEF=$(POWER_RESULTS)/6_final.spef \
                    TARGET_PLACED=$(POWER_RESULTS)/3_place.def FLOW_BUILD=$(POWER_BUILD) \
                    POWER_OPTIONS='$(POWER_BOUNDS)'

power-targets: power-source
	$(MAKE) -C $(POWER_SOURCE) targets $(POWER_TARGET_VARS)

$(addprefix power-,$(ECO_OWN_TARGETS)): power-source
	$(MAKE) -C $(POWER_SOURCE) $(patsubst power-%,%,$@) $(POWER_TARGET_VARS)

power-long-runs: power-source
	$(MAKE) -C $(POWER_SOURCE) long-runs LONG_BUILD=$(POWER_BUILD)/long

# BREAKDOWN
# Power by group and unit, and the flops clocked a cycle, on the 1.3 layout
# and, for the savings, on the 1.2 layout with the 1.2 copy's bench.
power-breakdown: power-source
	$(MAKE) -C $(POWER_SOURCE) power-ratios $(POWER_TARGET_VARS) TARGETS_BUILD=$(POWER_BUILD)/breakdown \
	  POWER_OPTIONS='--breakdown $(POWER_BOUNDS) --timeout 2400'

power-baseline: metal-source
	$(MAKE) -C $(METAL_SOURCE) power-ratios $(METAL_TARGET_VARS) TARGETS_BUILD=$(METAL_BUILD)/breakdown \
	  POWER_OPTIONS='--breakdown --timeout 2400'

# The 1.3 bounds must fail on the 1.2 layout.
.PHONY: power-bound-on-1.2

power-bound-on-1.2: metal-source
	! $(MAKE) -C $(METAL_SOURCE) power-ratios $(METAL_TARGET_VARS) TARGETS_BUILD=$(METAL_BUILD)/bound \
	  POWER_OPTIONS='$(POWER_BOUNDS)' > $(METAL_BUILD)/bound.log 2>&1
	grep -E '^(quarter|POWER RATIOS)' $(METAL_BUILD)/bound.log
	grep -q 'quarter: standard-cell power .* is over the bound of 4.070 mW' $(METAL_BUILD)/bound.log

# POWER AT AN EARLIER STAGE
# The power-ratio script with its breakdown on a stage's database, with
# placement parasitics, to judge a change before routing
POWER_STAGE ?= 4_cts
POWER_STAGE_OUT = $(POWER_BUILD)/stage/$(POWER_STAGE)

.PHONY: power-stage-power

power-stage-power: power-source
	TSE_ODB=$(POWER_RESULTS)/$(POWER_STAGE).odb TSE_OUT=$(POWER_STAGE_OUT)/$(POWER_STAGE) \
	  $(PNR_RUN) $(TSE_ROOT)/scripts/write_stage.tcl > $(POWER_BUILD)/stage_$(POWER_STAGE).log 2>&1 || \
	  { tail -20 $(POWER_BUILD)/stage_$(POWER_STAGE).log; false; }
	$(MAKE) -C $(POWER_SOURCE) power-ratios $(POWER_TARGET_VARS) TARGET_NETLIST=$(POWER_STAGE_OUT)/$(POWER_STAGE).v \
	  TARGET_DEF=$(POWER_STAGE_OUT)/$(POWER_STAGE).def TARGET_SPEF= TARGETS_BUILD=$(POWER_STAGE_OUT) \
	  POWER_OPTIONS='--breakdown --timeout 2400'

# ID ON THE GATE-LEVEL NETLIST
# A read of ID after a reset of both domains, on the routed 1.3 netlist
POWER_ID ?= 0x75E00103

.PHONY: power-id-read

power-id-read:
	$(PYTHON) $(TSE_ROOT)/scripts/id_read.py --netlist $(POWER_RESULTS)/6_final.v --expect $(POWER_ID) \
	  --out $(POWER_BUILD)/id_read --simulator '$(SIM_RUN)'
