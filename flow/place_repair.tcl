#==============================================================================
# place_repair.tcl
# Setup repair of the placed design
#==============================================================================

# The stage has buffered for slew, load and fanout on the floorplan's copy of
# the constraints. Setup is repaired against the project's own file, read
# again here because the flow does not pass its path to the placement steps.
read_sdc $::env(PLACE_SDC)

# Legalize first. Global placement leaves cells over the banks, and a repair
# timed there loses its gains once those cells are pushed out of the
# middle band. The next step legalizes the repair's own cells.
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
estimate_parasitics -placement

# Setup only: hold is repaired once the clock trees are built.
source [file join [file dirname [info script]] scan_keep.tcl]
keep_scan_muxes place
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -verbose
keep_scan_muxes place 0

report_worst_slack -max -digits 1
report_tns -max -digits 1
