# SYNTHESIS: gatesyn
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)
SYNTH_RUN      = gatesyn $(TSE_ROOT)/tools/synth.tcl
synth_summary  = grep -h -E 'FLOW-040|^ +[0-9]+ +[0-9.]+ cells$$' $(1)/synth.log $(1)/cells.rpt
# An SDC line that synthesis cannot run, such as one that names nothing, is
# only a warning there.
synth_sdc_check = ! grep -H 'SDC-002' $(1)/synth.log || { echo "A constraint matches nothing."; false; }

# PLACE AND ROUTE: laypnr in OpenROAD-flow-scripts
PNR_VERSION   := $(shell /usr/local/bin/laypnr -version 2>/dev/null)
PNR_FLOW_VARS  = OPENROAD_EXE=/usr/local/bin/laypnr PNR_SDC_TCL=$(TSE_ROOT)/tools/pnr_sdc.tcl \
                 PNR_ECO_TCL=$(TSE_ROOT)/tools/eco_hooks.tcl
PNR_RUN        = /usr/local/bin/laypnr -threads $(FLOW_THREADS) -exit

# EQUIVALENCE: eqcheck
EQUIV_VERSION := $(shell eqcheck --version 2>/dev/null)
EQUIV_RUN      = $(TSE_ROOT)/tools/equivalence.sh

.PHONY: eqcheck
eqcheck: equivalence
