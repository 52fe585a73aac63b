LONG_BUILD   ?= $(TSE_ROOT)/build/long
LONG_TIMEOUT ?= 1200
LONG_THREADS ?= 1
LONG_SOURCES := $(RTL) $(sort $(wildcard $(TSE_ROOT)/rtl/models/*.sv)) \
                $(addprefix $(TSE_ROOT)/tb/,tse_tb_ahb.sv tse_tb_link.sv tse_long_tb.sv)

# LONG_CORRUPT=1 flips one expected word in each run, which must then fail
LONG_WINDOW_ARGS := $(if $(LONG_CORRUPT),+corrupt_table=2)
LONG_WRAP_ARGS   := $(if $(LONG_CORRUPT),+corrupt_beat=1024)

# One run in the background: its log, then its exit status and wall time
define long_run
( start=$$(date +%s); \
  SIM_THREADS=$(LONG_THREADS) timeout $(LONG_TIMEOUT) $(SIM_RUN) $(LONG_BUILD)/$(1).log tse_long_tb \
    $(LONG_BUILD)/files.f +test=$(1) $(2); \
  echo "$$? $$(( $$(date +%s) - start ))" > $(LONG_BUILD)/$(1).status ) &
endef

# A run passes only with exit status 0, a LONG PASS line and no error line,
# so a time-out, a crash or a missing log fails.
define long_verdict
read status seconds < $(LONG_BUILD)/$(1).status; \
if [ "$$status" = 124 ]; then echo "$(1): FAIL, stopped after $(LONG_TIMEOUT) s"; failed=1; \
elif [ "$$status" != 0 ]; then echo "$(1): FAIL, exit status $$status"; failed=1; \
elif ! grep -qx 'LONG PASS' $(LONG_BUILD)/$(1).log || grep -q -E '^ERROR|LONG FAIL' $(LONG_BUILD)/$(1).log; then \
  grep -m 5 -E '^ERROR|LONG FAIL' $(LONG_BUILD)/$(1).log; echo "$(1): FAIL in $$seconds s"; failed=1; \
else echo "$(1): PASS in $$seconds s"; fi;
endef

.PHONY: long-runs

long-runs:
	mkdir -p $(LONG_BUILD)
	rm -f $(LONG_BUILD)/window.log $(LONG_BUILD)/window.status $(LONG_BUILD)/wrap.log $(LONG_BUILD)/wrap.status
	printf '%s\n' $(LONG_SOURCES) > $(LONG_BUILD)/files.f
	cd $(TSE_ROOT) && $(call long_run,window,$(LONG_WINDOW_ARGS)) $(call long_run,wrap,$(LONG_WRAP_ARGS)) wait
	grep -h -E '^[0-9]+ clk cycles' $(LONG_BUILD)/window.log $(LONG_BUILD)/wrap.log || true
	failed=0; $(call long_verdict,window) $(call long_verdict,wrap) [ $$failed = 0 ]
