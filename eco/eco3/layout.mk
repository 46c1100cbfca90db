#==============================================================================
# layout.mk
# Flow variants of ECO 3 on the routed layouts of releases 1.1 and 2.0
#==============================================================================

# Included from the Makefile after eco/eco2/layout.mk. The starts are ECO 2's
# layouts of release 1.1's netlist before ECO 3 (flow runs E7 and E8), and the
# ECO runs ECO 1's layout scripts on them through ECO 2's rules. Release 3.0
# is a new run of its own flow.
#
# The new cells of a lane join its cluster's placement region, which has
# room for them, so that they stay beside their buffer. They get a padding of
# their own, and a clock leaf takes at most eight new flip-flops, because the
# 32 spread flags of a lane on one leaf break the clock slew limit. The
# compact clusters of release 2.0 are narrower, and there the new cells need
# a padding of three sites to keep the cluster's M2 and M4 within capacity
# (runs/eco3_route.rst).
ECO3_PLACE   = ECO_LEAF_NEW_SINKS=8 ECO_JOIN_REGIONS=1
ECO3_PAD_1V1 = ECO_NEW_CELL_PADDING=2
ECO3_PAD_2V0 = ECO_NEW_CELL_PADDING=3

$(eval $(call ECO_RULES,eco3_1v1,$(eco2_1v1_RESULTS),$(eco2_1v1_REPORTS),$(ORFS) $(ECO3_PLACE) $(ECO3_PAD_1V1),1.1,eco3_1v1_changed.png,E7,\
  $(ECO3_PRE_NETLIST),$(ECO1_NETLIST),eco3_,ECO 3,eco/eco3))

$(eval $(call ECO_RULES,eco3_2v0,$(eco2_2v0_RESULTS),$(eco2_2v0_REPORTS),$(ECO_COMPACT_ORFS) $(ECO3_PLACE) $(ECO3_PAD_2V0),2.0,eco3_2v0_changed.png,E8,\
  $(ECO3_PRE_NETLIST),$(ECO1_NETLIST),eco3_,ECO 3,eco/eco3))

