# RELEASE 1.3
# Release 1.1's settings, with those that release 1.3's clock gates need.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# CLOCK TREE
# A gate's clock input aims this far before the top's flops at the tree
# stage, as in the partition, and the routed stage adds the delay still
# missing.
export CLOCK_TAP_LEAD = 0.15
