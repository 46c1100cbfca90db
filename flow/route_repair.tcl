#==============================================================================
# route_repair.tcl
# Slew, hold and port buffers after repair on global routes
#==============================================================================

# The stage's hold repair comes last and put weak delay cells on a few long
# nets into the banks, whose slew broke the library limit at the slow
# corner. Setup repair can also fold an input's port buffer into the logic
# behind it. Both are mended here, inside one incremental global route.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
estimate_parasitics -global_routing
global_route -start_incremental

#------------------------------------------------------------------------------
# Slew, then hold
#------------------------------------------------------------------------------
repair_design_helper
# repair_design buffers long nets into set and reset pins here, after the
# stage's setup repair, and those buffers can break the reset ports' delay
# limit. With ROUTE_REPAIR_SETUP = 1 setup repair runs again before hold.
if { [info exists ::env(ROUTE_REPAIR_SETUP)] && $::env(ROUTE_REPAIR_SETUP) == 1 } {
  repair_timing_helper -setup
}
repair_timing_helper -hold

#------------------------------------------------------------------------------
# Input port buffers
#------------------------------------------------------------------------------
set restored 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getIoType] != "INPUT" || $net == "NULL" || [$net getSigType] != "SIGNAL" } {
    continue
  }
  set loads [$net getITerms]
  if { [llength $loads] == 0 } {
    continue
  }
  set box [$bterm getBBox]
  if { [llength $loads] == 1 && [regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]] } {
    # With PORT_BUFFER_REACH (um) set, a lone buffer farther than that from
    # the pin moves to the pin, to serve as the port's buffer: setup repair
    # had put one 93 um away, and the port's own wire then set its timing
    # (flow run C39)
    if { ![info exists ::env(PORT_BUFFER_REACH)] || $::env(PORT_BUFFER_REACH) eq "" } {
      continue
    }
    set lone [[lindex $loads 0] getInst]
    set load_box [$lone getBBox]
    set reach [expr {(abs(([$load_box xMin] + [$load_box xMax] - [$box xMin] - [$box xMax]) / 2.0) +
                      abs(([$load_box yMin] + [$load_box yMax] - [$box yMin] - [$box yMax]) / 2.0)) / $dbu}]
    if { $reach > $::env(PORT_BUFFER_REACH) } {
      set core [$block getCoreArea]
      set top [expr {[$core yMax] - [[$lone getMaster] getHeight]}]
      $lone setLocation [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {max([$core yMin], min([$box yMin], $top))}]
      $lone setPlacementStatus PLACED
      utl::info FLW 983 [format "%s: its buffer %s moved %.1f um to the pin" \
        [$bterm getName] [$lone getName] $reach]
    }
    continue
  }
  set name [$bterm getName]
  set plain [regsub -all {[][]} $name {}]
  insert_buffer -net [$net getName] -buffer_cell $::env(PORT_BUFFER_CELL) \
    -buffer_name ${plain}_port_buffer -net_name ${plain}_buffered \
    -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  utl::info FLW 981 "$name had lost its port buffer, which is put back"
  incr restored
}
utl::info FLW 982 "$restored input port buffers put back"

detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_route_repair.rpt
global_connect

source [file join [file dirname [info script]] route_report.tcl]
