# EQUIVALENCE
EQUIV_BUILD        ?= build/equiv
EQUIV_CHAN_NETLIST ?= $(CHAN_BUILD)/final.v
EQUIV_TOP_NETLIST  ?= $(TOP_BUILD)/final.v
EQUIV_WALL         ?= 900
EQUIV_THREADS      ?= 2

# FAULTS
# Each fault changes the gate in front of a register next to a port or a
# partition pin. A fault deep in the transform (u_cordic.z[5]) ended as no
# answer, not as a trace.
EQUIV_CHAN_FAULT ?= u_bin_out.bin_valid
EQUIV_TOP_FAULT  ?= u_ring_node.ring_out[1]

EQUIV_CELL_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
EQUIV_RUN = SYNTH=$(SYNTH) EQCHECK=$(EQCHECK) EQUIV_WALL=$(EQUIV_WALL) EQUIV_THREADS=$(EQUIV_THREADS)

# PARTITION
# The RTL ties scan_out low and the layout flow stitches the chain to it, so
# the port is taken off both sides. The synthesis stages can guide the search
# (EQUIV_CHAN_HINTS=$(CHAN_BUILD)/synth_reports/stages), but here the check
# ends sooner without them.
EQUIV_CHAN_HINTS ?=

EQUIV_CHAN_RTL ?= $(CHAN_RTL)
EQUIV_CHAN = $(EQUIV_RUN) EQUIV_RTL="$(EQUIV_CHAN_RTL)" \
	EQUIV_LIBS="$(EQUIV_CELL_LIB) $(FLOW_HOME)/platforms/ihp-sg13g2/lib/$(CHAN_BANK)_slow_1p08V_125C.lib" \
	EQUIV_CLOCKS="core_clk adc_clk ring_clk" EQUIV_REMOVE_PORTS=scan_out \
	EQUIV_HINTS=$(EQUIV_CHAN_HINTS) tools/equiv/run.sh garfish_chan

# TOP
# The partitions are compared at their pins. The pads are read as the buffers
# that their timing views describe, because the checker keeps pad cells as
# boxes, which would stop scan_en and test_mode at the pads. The RTL gates
# the scan outputs with scan_en, so they stay compared. Bond pads, corner and
# filler cells carry no logic and are left out of the netlist copy.
EQUIV_TOP_RTL ?= $(TOP_RTL) rtl/garfish_chan.sv
EQUIV_TOP = $(EQUIV_RUN) EQUIV_RTL="$(EQUIV_TOP_RTL)" EQUIV_BLACKBOXES=garfish_chan \
	EQUIV_MODELS=tools/equiv/pad_cells.v \
	EQUIV_LIBS="$(EQUIV_CELL_LIB) $(foreach bank,$(TOP_SRAMS),$(TOP_SRAM_DIR)/lib/$(bank)_slow_1p08V_125C.lib)" \
	EQUIV_CLOCKS="core_clk adc0_clk adc1_clk adc2_clk adc3_clk ring_clk" EQUIV_DROP_CELLS=bondpad_70x70 \
	tools/equiv/run.sh garfish_top

.PHONY: equivalence equivalence-bad

equivalence:
	@status=0; \
	$(EQUIV_CHAN) $(EQUIV_BUILD)/garfish_chan $(EQUIV_CHAN_NETLIST) || status=1; \
	$(EQUIV_TOP) $(EQUIV_BUILD)/garfish_top $(EQUIV_TOP_NETLIST) || status=1; \
	exit $$status

equivalence-bad:
	@status=0; \
	$(EQUIV_CHAN) $(EQUIV_BUILD)/garfish_chan_bad $(EQUIV_CHAN_NETLIST) '$(EQUIV_CHAN_FAULT)' || status=1; \
	$(EQUIV_TOP) $(EQUIV_BUILD)/garfish_top_bad $(EQUIV_TOP_NETLIST) '$(EQUIV_TOP_FAULT)' || status=1; \
	exit $$status
