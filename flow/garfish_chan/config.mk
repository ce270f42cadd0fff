# DESIGN
export DESIGN_NAME = garfish_chan
export DESIGN_NICKNAME = garfish_chan
export PLATFORM = ihp-sg13g2
export SDC_FILE = $(CHAN_ROOT)/constraints/garfish_chan_func.sdc
export FUNC_SDC_FILE = $(CHAN_ROOT)/constraints/garfish_chan_func.sdc
export SHIFT_SDC_FILE = $(CHAN_ROOT)/constraints/garfish_chan_shift.sdc
export SYNTH_NETLIST_FILES = $(CHAN_NETLIST)

# MACROS AND CORNERS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/RM_IHPSG13_1P_64x64_c2_bm_bist.gds
export ADDITIONAL_SLOW_LIBS = $(CHAN_LIBS)/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(CHAN_LIBS)/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(CHAN_LIBS)/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib
export CORNERS = slow fast

# FLOORPLAN
# The outline script turns this utilization into an outline from the cell
# area with scan flops, so the flow's own sizing is not used.
export CORE_UTILIZATION = 62
# The top's own area at 62% and four outlines set a core of about 2,225 um.
# At 1.275 the partitions are 1,088.6 x 854.3 um and a pair stands 47.5 um
# apart, so the gap keeps its rows as top area. Above 1.28 the gap is a plain
# channel of 40 um or less, and 1.28 itself rounds to more than 931,200 um2.
export OUTLINE_ASPECT = 1.275
export PRE_FLOORPLAN_TCL = $(CHAN_ROOT)/flow/scripts/chan_outline.tcl
export MAKE_TRACKS = $(CHAN_ROOT)/flow/scripts/common_tracks.tcl
export FASTROUTE_TCL = $(CHAN_ROOT)/flow/scripts/common_layers.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal4
export POST_FLOORPLAN_TCL = $(CHAN_ROOT)/flow/scripts/chan_scan_swap.tcl

# MACROS, PINS AND GRID
# About 180 wires leave the channel in front of each outer bank, half at
# either end. With 6 rows between its halos the channel is 53 um deep, which
# leaves about 105 Metal3 tracks for each half after global routing's reserve.
export MACRO_PLACE_HALO = 15 15
export BANK_CHANNEL_ROWS = 6
export MACRO_PLACEMENT_TCL = $(CHAN_ROOT)/flow/scripts/chan_macros.tcl
export POST_MACRO_PLACE_TCL = $(CHAN_ROOT)/flow/scripts/chan_pins.tcl
export TAPCELL_TCL = $(CHAN_ROOT)/flow/scripts/common_rows.tcl
export PDN_TCL = $(CHAN_ROOT)/flow/scripts/chan_pdn.tcl

# PLACEMENT
export PLACE_DENSITY = 0.68
export POST_GLOBAL_PLACE_TCL = $(CHAN_ROOT)/flow/scripts/chan_scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(CHAN_ROOT)/flow/scripts/chan_lane_place.tcl

# CLOCK TREE
# The kit's fanout limit of 8 binds the clock tree too. The skew bound keeps
# the tree builder from trading balance for slack, so that the four copies
# meet the top's flops alike. A sink slew of 0.2 ns at the slow corner
# keeps the typical corner under its 150 ps.
export PRE_CTS_TCL = $(CHAN_ROOT)/flow/scripts/chan_cts_roots.tcl
# The tree is built of buffers alone, since the clock scripts below tap
# its nets without regard to polarity. Left free, the tree builder took
# inverters in some runs, and a tap then put the bank read flops on the
# inverted clock (run 40: setup -2.41 ns).
export CTS_ARGS = -sink_clustering_size 8 -max_skew 0.35 -max_sink_slew 0.2 \
	-buf_list {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
export HOLD_SLACK_MARGIN = 0.1
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(CHAN_ROOT)/flow/scripts/chan_cts.tcl
# The clock pad's fall trails its rise by 0.84 ns at the slow corner (lane
# report), so the Q flops see the falling edge that much earlier than the I
# flops see the rising one, through the edge trim included. The trim itself
# passes the fall 0.95 ns sooner, so the Q branch's tap is often too early,
# and buffers in front of its inverters make up the rest.
export LANE_Q_ADVANCE = 0.84
# Bank clock pins lead the core flops' mean by this much, to give the read
# access some of the period without taking the skew budget. At 0.2 ns the
# banks' pins were the earliest core sinks of the chip, and the skew over
# both levels read 0.634 ns against 0.6; the read paths keep 0.27 ns.
export BANK_CLOCK_ADVANCE = 0.1
# Once routed, the banks and their read flops' gate taps came 0.1 to 0.45
# ns off the core flops' mean, either way, and each run's tree moved them
# (core clock skew record). The tree stage aims them this much early, and
# the routed stage adds delay from the extracted wires.
export CLOCK_TAP_LEAD = 0.15

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(CHAN_ROOT)/flow/scripts/chan_route_global.tcl

# DETAILED ROUTE
# The flow drops HOLD_SLACK_MARGIN before detailed routing, so the repair
# after it has a margin of its own.
export POST_DETAIL_ROUTE_TCL = $(CHAN_ROOT)/flow/scripts/common_route_repair.tcl
export ROUTED_CLOCK_TCL = $(CHAN_ROOT)/flow/scripts/chan_route_clock.tcl
# With the bank clocks tuned on the routed wires, the bank data inputs kept
# 0.023 ns of hold at fast in flat timing where the repair had held them to
# 0.05 ns (run 51). A margin of 0.12 left a bank enable's wire over the
# antenna ratio where no diode could stand (run 56).
export ROUTED_HOLD_MARGIN = 0.08
# Sign-off's extraction read a repair buffer's load at 312.8 fF, and a bank
# input's slew at 0.391 ns, where the flow's had kept them under the limits
# (runs 52 and 56). A margin in every repair instead took the bank read data
# through a chain of buffers (run 55, setup -1.57 ns), so only the routed
# nets are held a tenth under.
export ROUTED_LIMIT_MARGIN = 10

# FINAL REPORT
# The report also gives the core clock's latency behind the pin, with the
# pin driven by the top's branch buffer.
export POST_FINAL_REPORT_TCL = $(CHAN_ROOT)/flow/scripts/common_route_report.tcl
export CORE_CLOCK_DRIVER = sg13g2_buf_8

# FILL
# Decap cells break the kit's Metal1 spacing rule.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
