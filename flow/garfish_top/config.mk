export DESIGN_NAME     = garfish_top
export DESIGN_NICKNAME = garfish_top
export PLATFORM        = ihp-sg13g2

# SYNTHESIS
# flow/top.mk puts our netlist and constraints in place of the flow's own.
export SDC_FILE       = constraints/garfish_top_func.sdc
export FUNC_SDC_FILE  = constraints/garfish_top_func.sdc
export SHIFT_SDC_FILE = constraints/garfish_top_shift.sdc

# MACROS
# The SRAMs are the kit's. The partition's views (CHAN_LEF, CHAN_GDS and a
# Liberty file for each corner) come from its own flow, by way of flow/top.mk.
SRAM_DIR  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TOP_SRAMS = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

export ADDITIONAL_LEFS      = $(foreach m,$(TOP_SRAMS),$(SRAM_DIR)/lef/$(m).lef) $(CHAN_LEF)
export ADDITIONAL_GDS       = $(foreach m,$(TOP_SRAMS),$(SRAM_DIR)/gds/$(m).gds) $(CHAN_GDS)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(TOP_SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib) $(CHAN_SLOW_LIB)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(TOP_SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib) $(CHAN_FAST_LIB)
export ADDITIONAL_TYP_LIBS  = $(foreach m,$(TOP_SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib) $(CHAN_TYP_LIB)
export CORNERS              = slow fast

# FLOORPLAN
# The die and core follow from the partitions' outline, the band at 62% and
# the pad ring; the floorplan notes give the derivation.
export DIE_AREA  = 0 0 2915 2915
export CORE_AREA = 345 345 2570 2570

export MAKE_TRACKS         = flow/scripts/common_tracks.tcl
export FASTROUTE_TCL       = flow/scripts/common_layers.tcl
export FOOTPRINT_TCL       = flow/scripts/top_floorplan.tcl
export MACRO_PLACEMENT_TCL = flow/scripts/top_macros.tcl
export TAPCELL_TCL         = flow/scripts/common_rows.tcl
export PDN_TCL             = flow/scripts/top_pdn.tcl
export POST_PDN_TCL        = flow/scripts/top_tm2_spacing.tcl

# SCAN
# The top's flops take their scan twins after the floorplan, and chains
# 4 and 5 are stitched by location after global placement.
export POST_FLOORPLAN_TCL    = flow/scripts/top_scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = flow/scripts/top_scan_stitch.tcl

# PAD RING
# The bond pad sits outside each I/O cell and the seal ring outside the bond
# pads. 60 um from the die edge to a bond pad keeps the pad opening 25 um from
# the seal ring, as the kit's extra rules ask for wire bonding.
export IO_BONDPAD_NAME    = bondpad_70x70
export IO_BONDPAD_SIZE    = 70
export IO_SEALRING_OFFSET = 60
export IO_LENGTH          = 180
export IO_FILLER_CELLS    = sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 \
                            sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
export PAD_SUPPLY_GAP     = 10
export PAD_EDGE_LIMIT     = 25

# BAND
export MACRO_PLACE_HALO = 10 10
export SRAM_HALO        = 10
export CHANNEL_WIDTH    = 40
# The partitions' band pins meet at the middle of the die, and their wires
# to the transpose banks pass the replica bank's ends. With the banks 11 um
# from the replica, global routing overflowed by 1,725 tracks there, and by
# 194 with 120 um channels; 180 um puts the banks at the core's edges.
export REPLICA_CHANNEL  = 180

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# PLACEMENT
# The netlist's buffers are taken out before placement, so that repair
# sizes and buffers by the placed wires.
export REMOVE_ABC_BUFFERS = 1
export DONT_BUFFER_PORTS  = 1
export PLACE_DENSITY      = 0.85

export POST_DETAIL_PLACE_TCL = flow/scripts/top_place_repair.tcl

# CLOCK TREE
# The kit's fanout limit of 8 binds the tree too, and clusters of seven
# leave each leaf a load free for the ring clock mux's test input. The core
# clock's trunk runs from the pad to a root in the band, and the tree
# builder balances the partitions' pins against the top's own sinks below
# it.
export PRE_CTS_TCL            = flow/scripts/top_cts_trunk.tcl
# The tree is built of buffers alone, since the clock scripts below tap
# its nets without regard to polarity. Left free, the tree builder took
# inverters in some runs, and a tap then put the bank read flops on the
# inverted clock (run 40: setup -2.41 ns).
export CTS_ARGS               = -sink_clustering_size 7 -max_skew 0.3 -max_sink_slew 0.2 \
	-buf_list {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
export HOLD_SLACK_MARGIN      = 0.1
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = flow/scripts/top_cts.tcl
# The tree stage delays the top's sinks to the partition's pins' latency and
# this much more, short of the partition's flops, and the routed stage adds
# the rest from the partition's routed latency. At 1.8 the top's flops came
# 0.24 ns behind the partitions' at slow, max RC (run 47).
export PARTITION_CORE_LATENCY = 1.4

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = flow/scripts/top_route_global.tcl

# DETAILED ROUTE
# The flow drops HOLD_SLACK_MARGIN before detailed routing, so the repair
# after it has a margin of its own.
export POST_DETAIL_ROUTE_TCL = flow/scripts/common_route_repair.tcl
export ROUTED_CLOCK_TCL      = flow/scripts/top_route_clock.tcl
export BANK_CLOCK_ADVANCE    = 0.1
export ROUTED_HOLD_MARGIN    = 0.05
# The only limits left at the top are the output pads', which no repair can
# meet, and design repair stopped on an internal error in its third round.
export ROUTED_REPAIR_DESIGN  = 0

# FINAL REPORT
export POST_FINAL_REPORT_TCL = flow/scripts/common_route_report.tcl

# FILL
# Decap cells break the kit's Metal1 spacing rule.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
