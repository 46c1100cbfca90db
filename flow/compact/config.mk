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

# Lanes whose buffer is mirrored, pins facing east: lanes 1 to 3, so that no
# lane's bus to its channel crosses its own buffer (flow run C9)
export MIRRORED_BUFFERS        ?= 1 2 3

# Buffers on the core's south edge, so that the strip between their tops
# and the banks, where M2 and M4 run beside M6 over them, is 2.4 um higher
# (flow runs C34 to C39)
export COMPACT_BUFFER_FLOOR    ?= 1

# Stages whose timing repair keeps the reset stages' scan multiplexers
# (flow/scan_keep.tcl): with lanes 1 to 3 mirrored, the repair after the
# clock trees rebuilt two of them and broke the chains (flow runs C7, C9)
export KEEP_SCAN_MUXES         ?= cts

# Soft blockage between the clusters' tops and the banks
export COMPACT_CORRIDOR        ?= 1

#------------------------------------------------------------------------------
# Power grid and repair
#------------------------------------------------------------------------------
# M6 straps of 0.160 um in place of 0.288 um: over the buffers M6 is the only
# horizontal layer, and the wider straps took a gcell row of its tracks in
# every 5.4 um (flow runs C37 and C39)
export PDN_M6_WIDTH            ?= 0.160

# Setup repair again after the route stage's slew repair, whose buffers on
# the reset ports' nets broke their 600 ps limit in C36 and C37
export ROUTE_REPAIR_SETUP      ?= 1

# An input's lone buffer farther than this (um) from its pin moves to the
# pin: in C39 setup repair had left three ports each driving a wire of about
# 100 um to one buffer, and the abstract check found the view of one of them
# 5.7 ps off the flat netlist; C9's farthest, at 68 um, was within 2.9 ps
# (flow run C43)
export PORT_BUFFER_REACH       ?= 60

#------------------------------------------------------------------------------
# Placed-design checks
#------------------------------------------------------------------------------
export CHECK_UTIL_RANGE         = 62 74
