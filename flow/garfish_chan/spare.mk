# RELEASE 1.4
# Release 1.3's settings, with spare cells and the core clock's skew margin.
include $(dir $(lastword $(MAKEFILE_LIST)))power.mk

# SPARE CELLS
# Groups are placed after global placement, behind the scan stitch. The
# mix, pitches and reach are derived in the floorplan notes.
export POST_GLOBAL_PLACE_TCL = $(CHAN_ROOT)/flow/scripts/common_spares.tcl
export SPARE_STITCH_TCL = $(CHAN_ROOT)/flow/scripts/chan_scan_stitch.tcl
export SPARE_GROUP = sg13g2_inv_1 2 sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_and2_1 1 sg13g2_or2_1 1 \
	sg13g2_a21oi_1 1 sg13g2_o21ai_1 1 sg13g2_mux2_1 1 sg13g2_xor2_1 1 sg13g2_buf_2 1 sg13g2_dfrbpq_1 2 \
	sg13g2_tiehi 1 sg13g2_tielo 1
export SPARE_TIE = sg13g2_tielo
export SPARE_GROUP_ROWS = 2
export SPARE_MACRO_HALO = $(MACRO_PLACE_HALO)
export SPARE_PITCH = 180 150
export SPARE_DENSE_PITCH = 90 75
export SPARE_DENSE_MODULES = u_regs u_ctrl u_ring_node

# ROUTED CLOCK
# The gated branches that hold the latest core sinks of the chip are aimed
# 0.10 ns after the ungated flops' mean: the dechirp's product and sum
# stages (at 0.20 and 0.15 ns the product stage came 0.707 ns after the
# earliest sink, with +0.34 and +0.18 ns on its paths in and out, run 80)
# and the banks' read flops, whose data comes straight from the bank. The
# timing view's least period for core_clk follows that bank-to-read-flop
# path alone, where the banks came 0.29 ns behind their read flops at
# sign-off and the view asked for 6.462 ns (run 79); the read flops' own
# paths had 2.97 ns to spare. A bank clock lead of 0.4 ns in place of the
# read flops' delay gave 6.285 ns, but the banks then came first of all
# the sinks (run 80).
export GATED_BRANCH_OFFSETS = u_dechirp.u_product_gate* 0.10 u_dechirp.u_sum_gate* 0.10 \
	u_engine.u_banks.g_set*.g_bank*.u_sram.u_data_gate* 0.10

# TIMING ECO
# As in release 1.3. The make file reads this switch from the level's own
# settings file alone, so it is repeated here. It also takes clock pins over
# 0.25 ns of slew at the slow corner, where the leaves sit at 0.18 at most:
# with the banks' new clocks a lockup latch's leaf buffer drove 490 um of
# wire and its pin missed the typical corner's 150 ps limit by 111 ps.
export CHAN_TIMING_ECO = 1
export TIMING_ECO_CLOCK_SLEW = 0.25

# CLOCK TREE
# A buffer or inverter of the test_mode net that drives more than four pins
# gets at least drive 4, since no later repair sees that net's slew under
# the constraints' case analysis.
export TEST_MODE_DRIVE = 4
