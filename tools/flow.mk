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

# the ECO runs the same flow in a work tree of its own; the later WORK_HOME wins
ECO_MAKE = $(FLOW_MAKE) WORK_HOME=$(CURDIR)/$(ECO_BUILD) FLOW_VARIANT=eco

# the hand-off views are written by laypnr in a work tree of their own, one thread a session
VIEWS_MAKE = $(FLOW_MAKE) WORK_HOME=$(CURDIR)/$(VIEWS_WORK)/flow NUM_CORES=$(VIEWS_THREADS)
