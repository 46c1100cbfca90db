#==============================================================================
# eco_netlist.tcl
# Netlist and timing of the routed layout before the ECO
#==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO1_START_DB)

# Fill and tap cells have no function and no Liberty view
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]] } {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(ECO1_START_NETLIST)

# Timing of the start, read as the flow's final report reads it
set ::clock_tree_built 1
read_sdc $::env(ECO1_START_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::env(ECO1_START_SPEF)
source $::env(ECO1_FLOW_DIR)/stage_report.tcl
report_stage eco1_start
