#==============================================================================
# gating_exceptions.txt
# Register groups of ECO 3 left without a clock gate
#==============================================================================

# One line a group, as in scripts/gating_exceptions.txt, read beside it by
# the checks of releases 1.1, 2.0 and 3.0.

# Marker flags of the elastic buffers. A first word loads only the flag of
# its own index, so no two flags share an enable. A gate for each byte of
# flags would be the first gate on a lane clock, and the ECO stage has no
# step that adds a gate to a routed clock tree.
u_lane_rx?.word_marked  one enable a flag, from the write index, so no eight flags share an enable
