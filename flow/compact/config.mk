#==============================================================================
# config.mk
# Layout settings of the compact derivative
#==============================================================================

COMPACT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(COMPACT_DIR)/../config.mk

#------------------------------------------------------------------------------
# Outline
#------------------------------------------------------------------------------
# 489 rows high with the south edge 1.6 times the height: 27,891 um2, within
# the modem's 28,000 um2. The outline replaces the 53% starting utilization.
export FROZEN_DIE               = 211.250 132.030

#------------------------------------------------------------------------------
# Bands and regions
#------------------------------------------------------------------------------
# No unit is counted in the north band, so the banks stand COMPACT_NORTH_BAND
# below the core's top edge and the south band takes the rest.
export NORTH_UNITS              =
export SOUTH_BAND_ROOM          = -$(COMPACT_NORTH_BAND)
export COMPACT_NORTH_BAND      ?= 5.94
export MACRO_PLACEMENT_TCL      = $(COMPACT_DIR)/floorplan.tcl

# Units that join the bank channels: a unit with a carrier digit joins its
# own carrier's channel, a unit:carrier pair the channel named
export COMPACT_CHANNEL_UNITS   ?= timing_loop freq_loop delay_calc:2

# Lane cluster width, the buffer with its halos and rows for the lane logic
export COMPACT_CLUSTER_WIDTH   ?= 22

# Lanes whose buffer is mirrored, pins facing east
export MIRRORED_BUFFERS        ?= 3

# Soft blockage between the clusters' tops and the banks
export COMPACT_CORRIDOR        ?= 1

#------------------------------------------------------------------------------
# Placed-design checks
#------------------------------------------------------------------------------
export CHECK_UTIL_RANGE         = 62 74
