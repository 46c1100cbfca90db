#==============================================================================
# cts_options.tcl
# Skew and slew bounds for laypnr's tree builder
#==============================================================================

# clock_tree_synthesis of laypnr takes these bounds as options of its own,
# which the flow's CTS_ARGS cannot name.
append ::env(CTS_ARGS) " -max_skew $::env(CTS_SKEW_LIMIT) -max_slew $::env(CTS_SLEW_LIMIT)"
puts "Tree builder options: $::env(CTS_ARGS)"
