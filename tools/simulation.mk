# SIMULATION: poppy
SIM_VERSION := $(shell poppy --version 2>/dev/null)
SIM_RUN      = $(TSE_ROOT)/tools/simulate.sh
