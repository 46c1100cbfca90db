#==============================================================================
# route_prepare.tcl
# Regions and M6 capacity for global routing
#==============================================================================

source [file join [file dirname [info script]] regions.tcl]

# Options of the timing repair that only the tool flow knows
set tool_hook $::env(TOOL_HOOKS)/repair_options.tcl
if { [file exists $tool_hook] } {
  source $tool_hook
}

#------------------------------------------------------------------------------
# M6 capacity
#------------------------------------------------------------------------------
# M6 is the only horizontal layer over the macros, which block M1 to M4, so
# the gcells at the elastic buffers' edges were one M6 track short under the
# platform's reserve of a quarter, while every edge kept free tracks. No cell
# pin lies on M6, so its reserve is cut to GRT_M6_ADJUSTMENT.
set_global_routing_layer_adjustment M6 $::env(GRT_M6_ADJUSTMENT)
