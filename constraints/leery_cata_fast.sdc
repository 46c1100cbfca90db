#==============================================================================
# leery_cata_fast.sdc
# Functional-mode constraints of release 3.0, the 1,228.8 MHz speed grade
#==============================================================================

# core_clk at 1,228.8 MHz and ctl_clk at half of it (specification, release
# 3.0 clocks). The exact 813.802 ps would exceed the grade's 0.8138 ns, so the
# periods are rounded down to 813.8 and 1,627.6 ps. Everything else, port
# budgets and uncertainties included, is release 1.1's, from the functional
# constraints beside this file.
set core_period 813.8
set ctl_period  1627.6

source [file join [file dirname [file normalize [info script]]] leery_cata.sdc]
