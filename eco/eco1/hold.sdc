#==============================================================================
# hold.sdc
# Port hold paths of release 1.1, function mode
#==============================================================================

# Read after constraints/leery_cata.sdc, whose reset_ports it uses.

#==============================================================================
# Reset ports through the second asynchronous stage
#==============================================================================
# The second stage of every reset synchronizer also drives the port hold,
# which idles the AXI handshakes, out_valid, lane word acceptance and the
# buffer clear handshake from the fall of the port, and takes the clear
# request and answer levels that cross to the other side to 0. That path asserts
# asynchronously into the domain, the one exception to synchronous reset
# assertion, so it is bounded from the port like the path to the stages.
set hold_stages [get_pins {u_rst_*u_stage2/QN}]
set_max_delay 1000 -ignore_clock_latency -from $reset_ports -through $hold_stages
# The hold releases on the clock, through the stage's clocked arc, so the
# port's own fall has no hold relation to any register
set_false_path -hold -from $reset_ports -through $hold_stages
