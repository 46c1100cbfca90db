#==============================================================================
# config.mk
# Layout settings of release 3.0, the 1,228.8 MHz speed grade
#==============================================================================

# Release 1.0's outline, bands, channels, regions and pins (flow run B16),
# with the settings below on top.
FAST_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(FAST_FLOW_DIR)/../config.mk

#------------------------------------------------------------------------------
# Floorplan
#------------------------------------------------------------------------------
# Carriers 0 to 2's read buses and lane 2's write bus pass lane 3's buffer,
# over which M6 is the only horizontal layer. With the marker flags the lane
# clusters take a larger share of the south band's cells, and at release 1.0's
# room of 4 um the whole global route of flow run F8 overflowed M6 there by one
# track on two gcell edges. One more micron of band gives those buses about
# twenty more horizontal tracks past the buffer (flow run F14).
export SOUTH_BAND_ROOM          = 5

#------------------------------------------------------------------------------
# Timing repair
#------------------------------------------------------------------------------
# Repair aims 20 ps past setup and 12 ps past hold. With release 1.1's
# margins of 0 and 8 ps, flow run F1 signed off at +3.4 ps setup and +2.4 ps
# hold; with these, run F4 gave +24.5 and +9.3 ps.
export SETUP_SLACK_MARGIN       = 20
export HOLD_SLACK_MARGIN        = 12

# The harder repair rebuilt a reset stage's scan multiplexer and broke the
# chain order before the trees (F4's first try), so both repairs keep them.
export KEEP_SCAN_MUXES         ?= place cts

#------------------------------------------------------------------------------
# Placed-design checks
#------------------------------------------------------------------------------
export CHECK_UTIL_RANGE         = 50 64
