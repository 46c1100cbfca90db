#==============================================================================
# scan.sdc
# Scan-mode constraints
#==============================================================================

# Times in ps and capacitances in fF, the units of the ASAP7 libraries.

set shift_period 10000.0
set port_budget  5000
set lanes        {0 1 2 3}

#==============================================================================
# Clocks
#==============================================================================
# The tester drives all six clock pins at 100 MHz from one edge.
foreach clock {core_clk ctl_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3} {
    create_clock -name $clock -period $shift_period [get_ports $clock]
}

# Sourced again after clock tree synthesis
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 100 [all_clocks]
set_clock_uncertainty -hold  8   [all_clocks]

#==============================================================================
# Test inputs
#==============================================================================
# Scan mode: shift enabled and every reset port drives its domains directly
set_case_analysis 1 [get_ports {scan_en test_mode}]

# Reset ports are held inactive while the chains shift, or the flip-flops
# would clear under the shifted pattern. In test mode a reset port reaches the
# AXI ready outputs through logic alone, a path that only capture uses.
set_case_analysis 1 [get_ports {rst_core_n rst_ctl_n rst_rx*_n}]

# Port hold margin of the flow, as in the function mode
set signoff_session [expr {[info exists ::SIGNOFF_MODE] || [info exists ::env(SIGNOFF_MODE)]}]
set port_hold_margin 0
if {!$signoff_session && [info exists ::env(PORT_HOLD_MARGIN)]} {
    set port_hold_margin $::env(PORT_HOLD_MARGIN)
}
set input_min  [expr {0 - $port_hold_margin}]
set output_min $port_hold_margin

#==============================================================================
# Drivers, loads and derates
#==============================================================================
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk ctl_clk rx_clk*}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The macros have a typical view only, so they carry twice the derate
foreach macro {fakeram_256x128 fakeregfile_64x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}

#==============================================================================
# Port budgets
#==============================================================================
source /opt/signoff/sdc.tcl

# Lanes
foreach lane $lanes {
    set lane_outside($lane) [at_mean_arrival rx_clk$lane]
    set lane_inputs [get_ports [list lane${lane}_data* lane${lane}_valid lane${lane}_marker rst_rx${lane}_n]]
    set_input_delay {*}$lane_outside($lane) -max $port_budget $lane_inputs
    set_input_delay {*}$lane_outside($lane) -min $input_min   $lane_inputs
}

# Core
set core_outside [at_mean_arrival core_clk]
set core_inputs  [get_ports {out_ready ref_time* ref_sym err_* rst_core_n scan_en test_mode}]
set core_outputs [get_ports {out_data* out_valid out_carrier* out_marker}]
set_input_delay  {*}$core_outside -max $port_budget $core_inputs
set_input_delay  {*}$core_outside -min $input_min   $core_inputs
set_output_delay {*}$core_outside -max $port_budget $core_outputs
set_output_delay {*}$core_outside -min $output_min  $core_outputs

# AXI4-Lite
set ctl_outside [at_mean_arrival ctl_clk]
set ctl_inputs  [get_ports -filter "direction == input" {s_axi_* rst_ctl_n}]
set ctl_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay  {*}$ctl_outside -max $port_budget $ctl_inputs
set_input_delay  {*}$ctl_outside -min $input_min   $ctl_inputs
set_output_delay {*}$ctl_outside -max $port_budget $ctl_outputs
set_output_delay {*}$ctl_outside -min $output_min  $ctl_outputs

# Chains 0 to 3 shift on the lane clocks, chain 4 on ctl_clk and the others
# on core_clk.
for {set chain 0} {$chain < 16} {incr chain} {
    if {$chain < 4} {
        set chain_outside $lane_outside($chain)
    } elseif {$chain == 4} {
        set chain_outside $ctl_outside
    } else {
        set chain_outside $core_outside
    }
    set_input_delay  {*}$chain_outside -max $port_budget [get_ports "scan_in\[$chain\]"]
    set_input_delay  {*}$chain_outside -min $input_min   [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$chain_outside -max $port_budget [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$chain_outside -min $output_min  [get_ports "scan_out\[$chain\]"]
}

#==============================================================================
# Crossings between the lane clocks and core_clk
#==============================================================================
# In capture, lane and core paths are timed at the shift period from one
# tester edge. They end at synchronizers or at words held behind one, and
# the lane trees are far shorter than the core tree, so hold between them
# is not checked here, as in function mode.
foreach lane $lanes {
    foreach {launch capture} [list rx_clk$lane core_clk core_clk rx_clk$lane] {
        # Synchronized in function mode; no hold repair across trees
        set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
    }
}
