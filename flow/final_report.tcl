#==============================================================================
# final_report.tcl
# Timing, placement and rule checks of the final layout
#==============================================================================

source [file join [file dirname [info script]] stage_report.tcl]

report_stage 6_final

#------------------------------------------------------------------------------
# Placement, routing rules and antennas
#------------------------------------------------------------------------------
# The placement report is written only where check_placement finds faults
set placement_report $::env(REPORTS_DIR)/6_final_placement.rpt
file delete -force $placement_report
check_placement -verbose -report_file_name $placement_report
if { [file exists $placement_report] && [file size $placement_report] > 0 } {
  utl::error FLW 957 "check_placement found faults, listed in $placement_report"
}
utl::info FLW 958 "check_placement: no faults in the final placement"
drt::check_drc -output_file $::env(REPORTS_DIR)/6_final_drc.rpt
check_antennas -report_file $::env(REPORTS_DIR)/6_final_antennas.rpt
