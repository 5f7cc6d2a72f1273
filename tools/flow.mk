FLOW_HOME ?= /opt/orfs/flow
LAYPNR := $(shell command -v laypnr)

# the layout flow runs with laypnr as its OpenROAD
FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(FLOW_BUILD) \
	NUM_CORES=$(FLOW_THREADS) OPENROAD_EXE=$(LAYPNR)

# pictures come from OpenROAD itself, which reads the flow's DEF
FLOW_MAKE_OPENROAD = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(FLOW_BUILD) \
	NUM_CORES=$(FLOW_THREADS) OPENROAD_EXE=$(shell command -v openroad)
