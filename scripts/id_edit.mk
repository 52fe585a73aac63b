ID_BUILD   ?= $(POWER_BUILD)/id_edit
ID_RESULTS := $(ID_BUILD)/results
ID_REPORTS := $(ID_BUILD)/reports
ID_LOGS    := $(ID_BUILD)/logs
ID_DEF     := $(ID_RESULTS)/6_final.def

# The release number that the edit sets, and the ID word that a read of the
# edited netlist must return
ID_NUMBER ?= 0x0104
ID_WORD    = $(shell printf '0x75E0%04X' $(ID_NUMBER))

# METAL-ONLY EDIT OF THE RELEASE NUMBER ON A COPY OF THE 1.3 LAYOUT
# The edit hands each changed bit's net to the other tie cell beside its
# load gate. The nets are routed on M1 and M2 in a scratch session that
# holds every other wire, and the routing is spliced into the edited DEF.
ID_ENV = TSE_ROOT=$(TSE_ROOT) TSE_EDIT_BASE=$(POWER_RESULTS) TSE_EDIT_NUMBER=$(ID_NUMBER) \
         TSE_METAL_RESULTS=$(ID_RESULTS) TSE_METAL_REPORTS=$(ID_REPORTS) $(PNR_FLOW_VARS)
ID_SCRIPTS := $(addprefix $(TSE_ROOT)/flow/,id_edit.tcl id_route.tcl metal_finish.tcl metal_setup.tcl eco_setup.tcl) \
              $(TSE_ROOT)/scripts/metal_splice.py

ID_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
          DESIGN_CONFIG=$(POWER_CONFIG) WORK_HOME=$(ID_BUILD) \
          RESULTS_DIR=$(ID_RESULTS) LOG_DIR=$(ID_LOGS) REPORTS_DIR=$(ID_REPORTS) \
          OBJECTS_DIR=$(ID_BUILD)/objects TSE_ROOT=$(TSE_ROOT) NUM_CORES=$(FLOW_THREADS) $(PNR_FLOW_VARS)

.PHONY: id-edit id-compare id-read id-read-base id-signoff

id-edit: $(ID_RESULTS)/6_final.gds

$(ID_BUILD)/edit.sha: FORCE
	@mkdir -p $(ID_BUILD)
	$(call content_stamp,$(POWER_DEF) $(ID_SCRIPTS),$(PNR_VERSION) $(ID_NUMBER))

$(ID_DEF): $(ID_BUILD)/edit.sha
	mkdir -p $(ID_RESULTS) $(ID_REPORTS) $(ID_LOGS)
	rm -f $(ID_RESULTS)/6_* $(ID_RESULTS)/metal_* $(ID_REPORTS)/id_*
	$(ID_ENV) $(PNR_RUN) $(TSE_ROOT)/flow/id_edit.tcl > $(ID_LOGS)/id_edit.log 2>&1 || \
	  { tail -20 $(ID_LOGS)/id_edit.log; false; }
	$(ID_ENV) $(PNR_RUN) $(TSE_ROOT)/flow/id_route.tcl > $(ID_LOGS)/id_route.log 2>&1 || \
	  { tail -20 $(ID_LOGS)/id_route.log; false; }
	$(PYTHON) $(TSE_ROOT)/scripts/metal_splice.py --edited $(ID_RESULTS)/metal_edited.def \
	  --routed $(ID_RESULTS)/metal_routed_scratch.def --nets $(ID_RESULTS)/metal_nets.txt \
	  --out $(ID_RESULTS)/metal_routed.def
	$(ID_ENV) $(PNR_RUN) $(TSE_ROOT)/flow/metal_finish.tcl > $(ID_LOGS)/id_finish.log 2>&1 || \
	  { tail -20 $(ID_LOGS)/id_finish.log; false; }
	grep -h -E '^ID EDIT: ' $(ID_LOGS)/id_edit.log $(ID_LOGS)/id_route.log

$(ID_RESULTS)/6_final.gds: $(ID_DEF)
	$(ID_ORFS) do-gds

# CHANGE BY LAYER
# Sections, nets and shapes of the edited DEF against the 1.3 DEF. The
# script fails on a change outside the nets or on a layer above M2.
id-compare: $(ID_DEF)
	$(PYTHON) $(TSE_ROOT)/scripts/id_compare.py --base $(POWER_DEF) --edited $(ID_DEF) > $(ID_REPORTS)/id_compare.rpt || \
	  { cat $(ID_REPORTS)/id_compare.rpt; false; }
	cat $(ID_REPORTS)/id_compare.rpt

# The compare fails on a copy of the edited DEF with one wire of an edited
# net moved to M3.
.PHONY: id-compare-fault

id-compare-fault: $(ID_DEF)
	cp $(ID_DEF) $(ID_BUILD)/fault_m3.def
	$(PYTHON) $(TSE_ROOT)/tests/faults/id_wire_on_m3.py $(ID_BUILD)/fault_m3.def $(ID_RESULTS)/metal_nets.txt
	! $(PYTHON) $(TSE_ROOT)/scripts/id_compare.py --base $(POWER_DEF) --edited $(ID_BUILD)/fault_m3.def \
	  > $(ID_REPORTS)/id_compare_fault.rpt
	grep -E '^ID COMPARE' $(ID_REPORTS)/id_compare_fault.rpt
	grep -q '^ID COMPARE: shapes changed on M3$$' $(ID_REPORTS)/id_compare_fault.rpt

# GATE-LEVEL READ OF ID
# The edited netlist must return the new word, and the 1.3 netlist must not.
id-read: $(ID_DEF)
	$(PYTHON) $(TSE_ROOT)/scripts/id_read.py --netlist $(ID_RESULTS)/6_final.v --expect $(ID_WORD) \
	  --out $(ID_BUILD)/read_edited --simulator '$(SIM_RUN)'

id-read-base:
	! $(PYTHON) $(TSE_ROOT)/scripts/id_read.py --netlist $(POWER_RESULTS)/6_final.v --expect $(ID_WORD) \
	  --out $(ID_BUILD)/read_base --simulator '$(SIM_RUN)'

# SIGN-OFF OF THE EDITED COPY
id-signoff: id-edit
	signoff run signoff/tse_power_id.toml --only frozen,routing,drc,lvs -D power=$(patsubst $(TSE_ROOT)/%,%,$(POWER_BUILD)) \
	  --out $(SIGNOFF_OUT)/power_id

# FURTHER DRC DRAWS
# Sign-off's drc checks a fifth of the die's windows, drawn by seed. Seed 2
# draws the window that holds the 0x0104 edit, and the map fails while a
# changed window is unchecked.
ID_DRC_SEEDS ?= 2
ID_DRC_DRAWS  = $(SIGNOFF_OUT)/power_id_drc

.PHONY: id-drc-draws id-drc-windows

id-drc-draws: id-edit
	mkdir -p $(ID_DRC_DRAWS)
	for seed in $(ID_DRC_SEEDS); do \
	  signoff run signoff/tse_power_id.toml --only drc --seed $$seed -D power=$(patsubst $(TSE_ROOT)/%,%,$(POWER_BUILD)) \
	    --out $(ID_DRC_DRAWS)/seed$$seed > $(ID_DRC_DRAWS)/seed$$seed.log 2>&1 || { tail -5 $(ID_DRC_DRAWS)/seed$$seed.log; exit 1; }; \
	done
	$(MAKE) -f $(TSE_ROOT)/Makefile id-drc-windows

id-drc-windows:
	$(KLAYOUT_PYTHON) $(TSE_ROOT)/scripts/eco_windows.py --release $(POWER_DEF) --eco $(ID_DEF) --metal-only \
	  --nets $(ID_RESULTS)/metal_nets.txt $(addprefix --lef ,$(CELL_LEFS)) --json $(ID_DRC_DRAWS)/id_windows.json \
	  $(SIGNOFF_OUT)/power_id $(addprefix $(ID_DRC_DRAWS)/seed,$(ID_DRC_SEEDS))
