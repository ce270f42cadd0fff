# RELEASE 1.3
# Release 1.1's settings, with those that release 1.3's clock gates need.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# CLOCK TREE
# Behind the peak search's gate and the held results' gate the tree builder
# put as many levels as on the ungated tree, so even from the core_clk
# port's own net their flops came 0.2 to 0.3 ns after the ungated flops
# (tree stage, first run of release 1.3). The ungated tree's root waits for
# them.
export GATED_ROOT_DELAY = 1

# ROUTED CLOCK
# The dechirp's product stage captures the multipliers' paths from the
# replica and sample registers, which are ungated and sit up to 0.3 ns
# after the ungated flops' mean on their deep tree. Aimed at the mean, the
# product stage missed setup by 0.107 ns at sign-off (first build of
# 17ee5fe). It is aimed 0.25 ns later; its only short input, the sample
# index, gets its hold from the routed repair. The sum stage then lost
# 0.014 ns on its 27-bit sums from the later products, and is aimed 0.15 ns
# later; the output stage's saturation is short.
export GATED_BRANCH_OFFSETS = u_dechirp.u_product_gate* 0.25 u_dechirp.u_sum_gate* 0.15

# ROUTED REPAIR
# With the dechirp's stages aimed later, a lane of the replica port missed
# setup by 0.018 ns at sign-off where the flow's own extraction had it met
# (trial route of 17ee5fe's partition). The routed repair aims setup
# 0.05 ns above zero on that extraction.
export ROUTED_SETUP_MARGIN = 0.05

# TIMING ECO
# The routed repair times nominal RC, where the timing views and sign-off
# read the slow corner at max RC, so a replica port lane that it had met
# missed setup at sign-off by 0.012 ns (run 64), behind two hold delay
# cells. A last stage after routing times both modes at slow on max RC and
# at fast on min RC, trims such delay cells, sizes and buffers. Flat timing
# across the chip read a CORDIC path 0.020 ns short that the partition met
# alone (run 64), so the stage aims setup 0.05 ns above zero. No trimmed or
# resized cell may take a hold path below 0.03 ns at fast, above the
# +0.019 ns with which release 1.2's partition signed off.
export CHAN_TIMING_ECO = 1
export TIMING_ECO_SETUP_MARGIN = 0.05
export TIMING_ECO_HOLD_MARGIN = 0.03
export TIMING_ECO_ROUNDS = 3
# Delay cells, slowest first, and the buffer that may take their place.
export TIMING_ECO_DELAY_CELLS = sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1
