#==============================================================================
# placed_congestion.tcl
# Trial global route of the placed design
#==============================================================================

# The routes are thrown away. They only show where the placement will crowd
# the router, before the clock tree is built.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)

global_route -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/placed_congestion.rpt
