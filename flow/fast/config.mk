#==============================================================================
# config.mk
# Layout settings of release 3.0, the 1,228.8 MHz speed grade
#==============================================================================

# Release 1.0's outline, bands, channels, regions and pins (flow run B16),
# with the settings below on top.
FAST_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(FAST_FLOW_DIR)/../config.mk

#------------------------------------------------------------------------------
# Placed-design checks
#------------------------------------------------------------------------------
export CHECK_UTIL_RANGE         = 50 64
