ifndef TOOLS_FLOW_MK
TOOLS_FLOW_MK := 1
TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# TOOLS
SYNTH   ?= gatesyn
PNR     ?= laypnr
EQCHECK ?= eqcheck
SIM     ?= poppy

SYNTH_SCRIPT := tools/synth.tcl

# THREADS
FLOW_THREADS ?= 4

# PLACE AND ROUTE
# The stock flow runs with the layout tool in place of OpenROAD. The repair
# after detailed routing is the layout tool's own.
FLOW_HOME ?= /opt/orfs/flow
ROUTED_REPAIR_TCL := $(TOOLS_DIR)/routed_repair.tcl
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	OPENROAD_EXE=$(shell command -v $(PNR)) \
	NUM_CORES=$(FLOW_THREADS) ROUTED_REPAIR_TCL=$(ROUTED_REPAIR_TCL)

endif
