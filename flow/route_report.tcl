#==============================================================================
# route_report.tcl
# Timing per clock on the global routes
#==============================================================================

source [file join [file dirname [info script]] stage_report.tcl]

estimate_parasitics -global_routing
report_stage 5_1_grt
