#==============================================================================
# whole_route.tcl
# Trial global route of a whole routed layout
#==============================================================================

# The ECO routes only its touched nets globally, so its overflow is that of
# an incremental route. Here every signal wire of a copy in memory is taken
# out and the whole layout is routed globally with the flow's settings. The
# routes are thrown away.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(WHOLE_ROUTE_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
set_global_routing_layer_adjustment M6 $::env(GRT_M6_ADJUSTMENT)

# A larger reserve on every layer, for the check's own test
if { [env_var_exists_and_non_empty WHOLE_ROUTE_RESERVE] } {
  set_global_routing_layer_adjustment M2-M7 $::env(WHOLE_ROUTE_RESERVE)
}

set block [ord::get_db_block]
foreach category [$block getMarkerCategories] {
  odb::dbMarkerCategory_destroy $category
}
set cleared 0
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
utl::info FLW 1140 "$cleared signal nets lost their wires"

global_route -allow_congestion -verbose -congestion_report_file $::env(WHOLE_ROUTE_REPORT)
