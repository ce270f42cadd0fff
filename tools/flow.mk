ifndef TOOLS_FLOW_MK
TOOLS_FLOW_MK := 1

# TOOLS
SYNTH   ?= gatesyn
PNR     ?= laypnr
EQCHECK ?= eqcheck
SIM     ?= poppy

SYNTH_SCRIPT := tools/synth.tcl

# THREADS
FLOW_THREADS ?= 4

# PLACE AND ROUTE
# The stock flow runs with the layout tool in place of OpenROAD.
FLOW_HOME ?= /opt/orfs/flow
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	OPENROAD_EXE=$(shell command -v $(PNR)) \
	NUM_CORES=$(FLOW_THREADS)

endif
