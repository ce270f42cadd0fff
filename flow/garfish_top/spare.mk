# RELEASE 1.4 BASE
# Release 1.3's settings, with spare cells and the core clock's skew margin.
include $(dir $(lastword $(MAKEFILE_LIST)))power.mk

# SPARE CELLS
# Groups are placed after global placement, behind the scan stitch. The
# mix, pitches and reach are derived in the floorplan notes.
export POST_GLOBAL_PLACE_TCL = flow/scripts/common_spares.tcl
export SPARE_STITCH_TCL = flow/scripts/top_scan_stitch.tcl
export SPARE_GROUP = sg13g2_inv_1 2 sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_and2_1 1 sg13g2_or2_1 1 \
	sg13g2_a21oi_1 1 sg13g2_o21ai_1 1 sg13g2_mux2_1 1 sg13g2_xor2_1 1 sg13g2_buf_2 1 sg13g2_dfrbpq_1 2 \
	sg13g2_tiehi 1 sg13g2_tielo 1
export SPARE_TIE = sg13g2_tielo
export SPARE_GROUP_ROWS = 4
export SPARE_MACRO_HALO = $(MACRO_PLACE_HALO)
export SPARE_PITCH = 240 180
export SPARE_DENSE_PITCH = 90 75
export SPARE_DENSE_MODULES = u_top_regs u_pulse_seq u_ring_node

# ROUTED CLOCK
# The branches to the partitions nearer the core clock's root came 0.05 ns
# early (core clock budget of run 69). The routed stage delays them to the
# latest partition pin.
export PARTITION_BRANCH_BALANCE = 1

# ROUTED REPAIR
# The routed repair times the nominal wires, and read the spatial FFT's
# beam adders at +0.159 ns where flat timing on the extraction scaled to
# max RC read -0.060 ns (first build of the base). Its aim for setup is
# raised to cover the gap.
export ROUTED_SETUP_MARGIN = 0.3
# Its hold aim is raised likewise: at 0.05 ns it left a replica bank data
# pin at +0.067 ns on the nominal wires, which flat timing on the extraction
# scaled to min RC read at -0.002 ns at the fast corner (first build with
# the trigger synchroniser in its wrapper); at 0.1 ns flat timing reads
# +0.048 ns, inside the partitions.
export ROUTED_HOLD_MARGIN = 0.1
# The nets into the partitions' inputs, which carry the edge diodes, are
# held for that repair.
export PARTITION_INPUTS_HELD = 1

# DEF PATH ORDER
# These nets' wire paths are written to the routed DEF in an order that a
# DEF reader joins (scripts/def_path_order.py). Two paths of
# spare_g042_tie_2_net met at a point where one ends and others start, and
# the extraction from the DEF read the net in two pieces, while the router's
# database, the sign-off command's routing check and LVS found it whole
# (sign-off of run 86's top, parasitics). Routed again alone, it took the
# same wires.
export DEF_PATH_ORDER_NETS = spare_g042_tie_2_net
