# RELEASE 1.3
# Release 1.1's settings, with those that release 1.3's clock gates need.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# CLOCK TREE
# A gate's clock input aims this far before the top's flops at the tree
# stage, as in the partition, and the routed stage adds the delay still
# missing.
export CLOCK_TAP_LEAD = 0.15

# POWER GRID
# TopMetal2 feeds join the ring to the outermost straps at the band's east
# and west ends, where the Metal1 rails had carried the ends' current.
export BAND_FEEDS = 1
