include $(TSE_ROOT)/tools/simulation.mk

PYTHON         ?= python3
TARGETS_BUILD  ?= $(TSE_ROOT)/build/targets
TARGET_STAGE   ?= 3_place
TARGET_NETLIST ?= $(RESULTS)/$(TARGET_STAGE).v
TARGET_DEF     ?= $(RESULTS)/$(TARGET_STAGE).def
TARGET_SPEF    ?=
TARGET_SDC     ?= $(FUNC_SDC)
TARGET_PLACED  ?= $(PLACED_DEF)
TARGET_CONFIG  ?= $(TSE_ROOT)/flow/config.mk
# Further options of the power-ratio script: a release with a power target
# passes its bounds (--bound LOAD=MW), and --breakdown gives the power by
# group and unit.
POWER_OPTIONS  ?=

.PHONY: targets scan-flush reset-check power-ratios clock-check floorplan-check-placed

# These have no file prerequisites, to avoid starting the flow on a copy
# whose file dates are off.
targets: scan-flush reset-check power-ratios clock-check floorplan-check-placed

# SCAN SHIFT
scan-flush:
	$(PYTHON) $(TSE_ROOT)/scripts/scan_flush.py --netlist $(TARGET_NETLIST) \
	  --out $(TARGETS_BUILD)/scan_flush --simulator '$(SIM_RUN)'

# FOUR-STATE RESET
reset-check:
	$(PYTHON) $(TSE_ROOT)/scripts/reset_check.py --lanes $(LANES) \
	  --out $(TARGETS_BUILD)/reset_check --simulator '$(SIM_RUN)'

# POWER AT IDLE, QUARTER AND FULL LOAD
power-ratios:
	$(PYTHON) $(TSE_ROOT)/scripts/power_ratios.py --netlist $(TARGET_NETLIST) --def $(TARGET_DEF) \
	  --sdc $(TARGET_SDC) $(if $(TARGET_SPEF),--spef $(TARGET_SPEF)) --lanes $(LANES) $(if $(TSE_CLK_PS),--period-ps $(TSE_CLK_PS)) \
	  $(POWER_OPTIONS) --out $(TARGETS_BUILD)/power_ratios --simulator '$(SIM_RUN)'

# INSERTION, SKEW, GATED FLOPS AND SLVT
clock-check:
	@mkdir -p $(TARGETS_BUILD)
	$(call clock_report,$(TARGET_DEF),$(TARGET_SPEF),$(TARGETS_BUILD)/clock_check.rpt)

# FLOORPLAN OF THE PLACED DESIGN
floorplan-check-placed:
	TSE_ROOT=$(TSE_ROOT) TSE_DEF=$(TARGET_PLACED) TSE_CONFIG=$(TARGET_CONFIG) \
	  openroad -exit -no_splash $(TSE_ROOT)/scripts/check_floorplan.tcl
