include flow/flow.mk
include scripts/targets.mk
include scripts/long.mk
include scripts/eco.mk
include scripts/metal.mk
include scripts/grade.mk
include scripts/compact.mk
include scripts/power.mk
include scripts/id_edit.mk

PYTHON       ?= python3
SIGNOFF_OUT  := $(TSE_ROOT)/build/signoff
LANES_BUILD  := $(TSE_ROOT)/build/lanes

.PHONY: test model-test bench lanes-test early signoff handoff release release-compact release-grade release-1.2 grade-handoff \
        drc-draws

# CI: the model, the bench with its coverage and mutants in sign-off, the
# other lane counts, and the flow through placement with its checks.
test: model-test bench lanes-test place floorplan-check equivalence early grade-early compact-early power-early

model-test:
	$(PYTHON) -m pytest tests/model -q

bench:
	signoff run signoff/tse.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/bench

lanes-test:
	mkdir -p $(LANES_BUILD)
	verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal --top-module tse_lanes_tb \
	  -Mdir $(LANES_BUILD) -o tse_lanes_tb \
	  $(RTL) rtl/models/*.sv tb/tse_tb_tap.sv tb/tse_tb_ahb.sv tb/tse_tb_link.sv \
	  tb/tse_lanes_unit.sv tb/tse_lanes_tb.sv > $(LANES_BUILD)/build.log 2>&1 || \
	  { tail -20 $(LANES_BUILD)/build.log; false; }
	$(LANES_BUILD)/tse_lanes_tb > $(LANES_BUILD)/run.log 2>&1
	grep -E '^LANES|^BENCH' $(LANES_BUILD)/run.log
	grep -qx 'BENCH PASS' $(LANES_BUILD)/run.log
	! grep -q 'BENCH FAIL' $(LANES_BUILD)/run.log

early: $(RESULTS)/3_place.odb
	signoff run signoff/tse.toml --early $(PLACED_DEF) --out $(SIGNOFF_OUT)/early

# Sign-off of every level in turn: the released 1.0 layout, the 1.1 ECO on
# it, the 1.2 metal-only change on that, the 1,200 MHz grade and the compact
# derivative of 1.2, and release 1.3, each with its own scripts and long
# runs on its own copy.
signoff: final views
	signoff run signoff/tse.toml -D flow=$(patsubst $(TSE_ROOT)/%,%,$(FLOW_BUILD)) --out $(SIGNOFF_OUT)/tse
	$(MAKE) targets TARGET_STAGE=6_final TARGET_SPEF=$(RESULTS)/6_final.spef
	$(MAKE) long-runs
	$(MAKE) eco eco-views eco-source
	signoff run signoff/tse_eco.toml -D flow=$(patsubst $(TSE_ROOT)/%,%,$(FLOW_BUILD)) --out $(SIGNOFF_OUT)/tse_eco
	$(MAKE) eco-targets
	$(MAKE) eco-long-runs
	$(MAKE) metal metal-views metal-source metal-synth metal-unfilled
	signoff run signoff/tse_metal.toml -D flow=$(patsubst $(TSE_ROOT)/%,%,$(FLOW_BUILD)) --out $(SIGNOFF_OUT)/tse_metal
	$(MAKE) metal-timing
	$(MAKE) metal-targets
	$(MAKE) metal-long-runs
	$(MAKE) grade grade-source grade-power-sources
	signoff run signoff/tse_1200.toml -D flow=$(patsubst $(TSE_ROOT)/%,%,$(FLOW_BUILD)) --out $(SIGNOFF_OUT)/tse_1200
	$(MAKE) grade-timing
	$(MAKE) grade-targets
	$(MAKE) grade-long-runs
	$(MAKE) compact compact-source compact-power-sources
	signoff run signoff/tse_compact.toml -D flow=$(patsubst $(TSE_ROOT)/%,%,$(FLOW_BUILD)) --out $(SIGNOFF_OUT)/tse_compact
	$(MAKE) compact-timing
	$(MAKE) compact-targets
	$(MAKE) compact-long-runs
	$(MAKE) power power-source power-power-sources
	signoff run signoff/tse_power.toml -D flow=$(patsubst $(TSE_ROOT)/%,%,$(FLOW_BUILD)) --out $(SIGNOFF_OUT)/tse_power
	$(MAKE) power-timing
	$(MAKE) power-targets
	$(MAKE) power-long-runs
	$(MAKE) power-id-read
	$(MAKE) id-edit id-compare id-compare-fault id-read id-read-base id-signoff id-drc-draws

# FURTHER DRC DRAWS: sign-off's drc on other windows of the routed layout,
# one seed a run, and the windows that the draws checked together
DRC_SEEDS ?= $(shell seq 1 20)
DRC_DRAWS := $(SIGNOFF_OUT)/drc_draws

drc-draws: final
	mkdir -p $(DRC_DRAWS)
	for seed in $(DRC_SEEDS); do \
	  signoff run signoff/tse.toml --only drc --seed $$seed -D flow=$(patsubst $(TSE_ROOT)/%,%,$(FLOW_BUILD)) \
	    --out $(DRC_DRAWS)/seed$$seed > $(DRC_DRAWS)/seed$$seed.log 2>&1 || { tail -5 $(DRC_DRAWS)/seed$$seed.log; exit 1; }; \
	done
	$(KLAYOUT_PYTHON) scripts/drc_windows.py --def $(RESULTS)/6_final.def --json $(DRC_DRAWS)/windows.json \
	  $(addprefix $(DRC_DRAWS)/seed,$(DRC_SEEDS))

# HAND-OFF: the views of the signed-off layout, with a manifest
HANDOFF_DIR     ?= $(TSE_ROOT)/build/handoff/tse
HANDOFF_REPORT  ?= $(SIGNOFF_OUT)/tse/report.json
HANDOFF_RESULTS ?= $(RESULTS)
HANDOFF_SDC     ?= constraints/func.sdc
HANDOFF_VIEWS    = tse.gds=$(HANDOFF_RESULTS)/6_final.gds tse.lef=$(HANDOFF_RESULTS)/tse.lef \
                   tse_SS.lib=$(HANDOFF_RESULTS)/tse_SS.lib tse_TT.lib=$(HANDOFF_RESULTS)/tse_TT.lib \
                   tse_FF.lib=$(HANDOFF_RESULTS)/tse_FF.lib tse.v=$(HANDOFF_RESULTS)/6_final.v \
                   tse.spef=$(HANDOFF_RESULTS)/6_final.spef func.sdc=$(HANDOFF_SDC) shift.sdc=constraints/shift.sdc \
                   integration.rst=doc/integration.rst interface.rst=doc/interface.rst

handoff: final views
	$(PYTHON) scripts/handoff.py --out $(HANDOFF_DIR) --report $(HANDOFF_REPORT) \
	  --gds $(HANDOFF_RESULTS)/6_final.gds $(HANDOFF_VIEWS)

# RELEASE 1.3: the 1.0 layout, the 1.1 ECO, the 1.2 metal-only change, the
# 1,200 MHz grade and the compact derivative rebuilt to their released DEFs,
# then the 1.3 layout, its sign-off under the release bars, its own scripts
# and long runs, and its hand-off folder. Once 1.3 is released, its DEF is
# listed too and checked after its layout is built.
release: final
	$(MAKE) eco
	$(MAKE) metal
	$(MAKE) grade
	$(MAKE) compact
	grep -v -e build/power/ runs/released_defs.sha256 | sha256sum -c
	$(MAKE) power power-source power-power-sources
	! grep -q build/power/ runs/released_defs.sha256 || sha256sum -c runs/released_defs.sha256
	signoff run signoff/tse_power.toml --release -D flow=$(patsubst $(TSE_ROOT)/%,%,$(FLOW_BUILD)) --out $(SIGNOFF_OUT)/release_power
	$(MAKE) power-timing
	$(MAKE) power-targets
	$(MAKE) power-long-runs
	$(MAKE) power-id-read
	$(MAKE) handoff HANDOFF_REPORT=$(SIGNOFF_OUT)/release_power/report.json HANDOFF_RESULTS=$(POWER_RESULTS) \
	  HANDOFF_DIR=$(TSE_ROOT)/build/handoff/tse-1.3

# RELEASE OF THE COMPACT DERIVATIVE as it was made: the released DEFs, the
# derivative's layout and sign-off under the release bars, its own scripts
# and long runs, and its hand-off folder
RELEASE ?= 1.2

release-compact: final
	$(MAKE) eco
	$(MAKE) metal
	$(MAKE) grade
	$(MAKE) compact compact-source compact-power-sources
	grep -v -e build/power/ runs/released_defs.sha256 | sha256sum -c
	signoff run signoff/tse_compact.toml --release -D flow=$(patsubst $(TSE_ROOT)/%,%,$(FLOW_BUILD)) --out $(SIGNOFF_OUT)/release_compact
	$(MAKE) compact-timing
	$(MAKE) compact-targets
	$(MAKE) compact-long-runs
	$(MAKE) handoff HANDOFF_REPORT=$(SIGNOFF_OUT)/release_compact/report.json HANDOFF_RESULTS=$(COMPACT_RESULTS) \
	  HANDOFF_DIR=$(TSE_ROOT)/build/handoff/tse_compact-$(RELEASE)

# RELEASE OF THE 1,200 MHz GRADE as it was made: the released DEFs of 1.0 to
# 1.2, the grade's layout and sign-off under the release bars, and its
# hand-off folder with views at 833 ps
release-grade: final
	$(MAKE) eco
	$(MAKE) metal
	$(MAKE) grade grade-source grade-power-sources
	grep -v -e build/compact/ -e build/power/ runs/released_defs.sha256 | sha256sum -c
	signoff run signoff/tse_1200.toml --release -D flow=$(patsubst $(TSE_ROOT)/%,%,$(FLOW_BUILD)) --out $(SIGNOFF_OUT)/release_1200
	$(MAKE) grade-timing
	$(MAKE) grade-targets
	$(MAKE) grade-long-runs
	$(MAKE) grade-handoff HANDOFF_REPORT=$(SIGNOFF_OUT)/release_1200/report.json

# The grade's hand-off constraints name its period before the shared SDC.
grade-handoff:
	{ echo "# The 1,200 MHz grade: clk at $(GRADE_CLK_PS) ps"; echo "set ::env(TSE_CLK_PS) $(GRADE_CLK_PS)"; \
	  cat $(FUNC_SDC); } > $(GRADE_RESULTS)/func_1200.sdc
	$(MAKE) handoff HANDOFF_RESULTS=$(GRADE_RESULTS) HANDOFF_SDC=$(GRADE_RESULTS)/func_1200.sdc \
	  HANDOFF_DIR=$(TSE_ROOT)/build/handoff/tse_1200-$(RELEASE)

# RELEASE 1.2 as it was made: the metal-only change under the release bars
# and its hand-off folder
release-1.2: final
	$(MAKE) eco
	$(MAKE) metal metal-views metal-source metal-synth metal-unfilled
	grep -v -e build/grade/ -e build/compact/ -e build/power/ runs/released_defs.sha256 | sha256sum -c
	signoff run signoff/tse_metal.toml --release -D flow=$(patsubst $(TSE_ROOT)/%,%,$(FLOW_BUILD)) --out $(SIGNOFF_OUT)/release
	$(MAKE) metal-timing
	$(MAKE) metal-targets
	$(MAKE) metal-long-runs
	$(MAKE) handoff HANDOFF_REPORT=$(SIGNOFF_OUT)/release/report.json HANDOFF_RESULTS=$(METAL_RESULTS) \
	  HANDOFF_DIR=$(TSE_ROOT)/build/handoff/tse-1.2
