#==============================================================================
# layout.mk
# Flow variants of ECO 3 on the routed layouts of releases 1.1 and 2.0
#==============================================================================

# Included from the Makefile after eco/eco2/layout.mk. The starts are ECO 2's
# layouts of release 1.1's netlist before ECO 3 (flow runs E7 and E8), and the
# ECO runs ECO 1's layout scripts on them through ECO 2's rules. Release 3.0
# is a new run of its own flow.
#
# Release 1.1's layout has few free sites near lane 2, whose new cells then
# filled one patch of rows under the delay-line macros, and its whole global
# route had an edge over. There the new cells get a padding of two sites a
# side, and a clock leaf takes at most eight new flip-flops, because the 32
# spread flags of a lane on one leaf broke the clock slew limit. The compact
# layout of release 2.0 keeps neither, because there both spread the new
# cells over the buffers' channels and the whole route got worse
# (runs/eco3.rst).
ECO3_SPREAD = ECO_NEW_CELL_PADDING=2 ECO_LEAF_NEW_SINKS=8

$(eval $(call ECO_RULES,eco3_1v1,$(eco2_1v1_RESULTS),$(eco2_1v1_REPORTS),$(ORFS) $(ECO3_SPREAD),1.1,eco3_1v1_changed.png,E7,\
  $(ECO3_PRE_NETLIST),$(ECO1_NETLIST),eco3_,ECO 3,eco/eco3))

$(eval $(call ECO_RULES,eco3_2v0,$(eco2_2v0_RESULTS),$(eco2_2v0_REPORTS),$(ECO_COMPACT_ORFS),2.0,eco3_2v0_changed.png,E8,\
  $(ECO3_PRE_NETLIST),$(ECO1_NETLIST),eco3_,ECO 3,eco/eco3))

