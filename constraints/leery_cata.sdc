#==============================================================================
# leery_cata.sdc
# Functional-mode constraints
#==============================================================================

# Times in ps and capacitances in fF, the units of the ASAP7 libraries.

# The periods of releases 1.0 to 2.0. Release 3.0's constraints
# (leery_cata_fast.sdc) set their own and then read this file.
if {![info exists core_period]} { set core_period 888.9 }
if {![info exists ctl_period]}  { set ctl_period  1777.8 }
set lane_period  4068.0
set lanes        {0 1 2 3}

#==============================================================================
# Clocks
#==============================================================================
create_clock -name core_clk -period $core_period [get_ports core_clk]

# core_clk divided by two outside the block, rising with it
create_clock -name ctl_clk -period $ctl_period -waveform [list 0 $core_period] [get_ports ctl_clk]

foreach lane $lanes {
    create_clock -name rx_clk$lane -period $lane_period [get_ports rx_clk$lane]
}

# Sourced again after clock tree synthesis
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 25  [get_clocks core_clk]
set_clock_uncertainty -setup 50  [get_clocks ctl_clk]
set_clock_uncertainty -setup 100 [get_clocks rx_clk*]
set_clock_uncertainty -hold  8   [all_clocks]

#==============================================================================
# Test inputs
#==============================================================================
# Sign-off holds scan_en and test_mode at their function-mode value of 0;
# the scan mode times shift and capture. The flow reads this file without
# SIGNOFF_MODE and leaves both free, so that shift paths get hold repair.
set signoff_session [expr {[info exists ::SIGNOFF_MODE] || [info exists ::env(SIGNOFF_MODE)]}]
if {$signoff_session} {
    # Function mode: scan shift and the reset bypass are off
    set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# Port paths follow the mean clock arrival, which sign-off takes afresh on
# the routed layout, so the flow repairs their hold with a margin of its own
# on top of the general one. Sign-off sees the budgets as written.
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
# Lane inputs, rx_clk0 to rx_clk3
#==============================================================================
# The PHY forwards each lane clock with its data, so the window counts from
# the clock's edge at the pin.
foreach lane $lanes {
    set lane_inputs [get_ports [list lane${lane}_data* lane${lane}_valid lane${lane}_marker]]
    set_input_delay -clock rx_clk$lane -max 1600 $lane_inputs
    set_input_delay -clock rx_clk$lane -min [expr {200 + $input_min}] $lane_inputs
}

#==============================================================================
# Core interfaces, core_clk
#==============================================================================
source /opt/signoff/sdc.tcl

set core_outside [at_mean_arrival core_clk]

set output_ports [get_ports {out_data* out_valid out_carrier* out_marker}]
set_output_delay {*}$core_outside -max 400          $output_ports
set_output_delay {*}$core_outside -min $output_min  $output_ports

set_input_delay {*}$core_outside -max 490          [get_ports out_ready]
set_input_delay {*}$core_outside -min $input_min   [get_ports out_ready]

set reference_ports [get_ports {ref_time* ref_sym err_valid err_carrier* err_freq*}]
set_input_delay {*}$core_outside -max 445          $reference_ports
set_input_delay {*}$core_outside -min $input_min   $reference_ports

#==============================================================================
# AXI4-Lite, ctl_clk
#==============================================================================
set ctl_outside [at_mean_arrival ctl_clk]

set axi_inputs  [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay  {*}$ctl_outside -max 980          $axi_inputs
set_input_delay  {*}$ctl_outside -min $input_min   $axi_inputs
set_output_delay {*}$ctl_outside -max 980          $axi_outputs
set_output_delay {*}$ctl_outside -min $output_min  $axi_outputs

#==============================================================================
# Scan ports
#==============================================================================
# Chains 0 to 3 shift on the lane clocks, chain 4 on ctl_clk and the others
# on core_clk; each chain's ports are timed on its own clock.
foreach lane $lanes {
    set lane_outside($lane) [at_mean_arrival rx_clk$lane]
}
for {set chain 0} {$chain < 16} {incr chain} {
    if {$chain < 4} {
        set chain_outside $lane_outside($chain)
    } elseif {$chain == 4} {
        set chain_outside $ctl_outside
    } else {
        set chain_outside $core_outside
    }
    set_input_delay  {*}$chain_outside -max 200          [get_ports "scan_in\[$chain\]"]
    set_input_delay  {*}$chain_outside -min $input_min   [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$chain_outside -max 200          [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$chain_outside -min $output_min  [get_ports "scan_out\[$chain\]"]
}

set_input_delay {*}$core_outside -max 200          [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -min $input_min   [get_ports {scan_en test_mode}]

if {!$signoff_session} {
    # test_mode is static in use and its paths run through the reset bypass
    # muxes, some to ports of other clocks; the scan mode times them.
    set_false_path -from [get_ports test_mode]
    # scan_en stands still while the lane clocks run; its lane paths end at
    # scan flip-flops, whose shift paths the flow repairs for hold.
    set_false_path -from [get_ports scan_en] -to [get_clocks rx_clk*]
}

#==============================================================================
# Reset ports
#==============================================================================
# The first two stages of every reset synchronizer take their port on SETN
# and RESETN.
set reset_ports  [get_ports {rst_core_n rst_ctl_n rst_rx*_n}]
set reset_stages [get_pins {u_rst_*/SETN u_rst_*/RESETN}]

# Asynchronous assertion, bounded to 600 ps from the port to the stages
set_max_delay 600 -ignore_clock_latency -from $reset_ports -to $reset_stages
# Release is retimed by the stages themselves, so removal is not checked
set_false_path -hold -from $reset_ports -to $reset_stages

#==============================================================================
# Crossings between the lane clocks and core_clk
#==============================================================================
# Gray pointers, toggles, cleared levels and reset synchronizers land on
# two-stage synchronizers, and marker data held in the lane is read only
# behind one. The lane clocks are asynchronous to the core, so each
# direction is bounded by 600 ps from launch, without clock latency, and
# hold is not checked.
foreach lane $lanes {
    foreach {launch capture} [list rx_clk$lane core_clk core_clk rx_clk$lane] {
        # Launch to first stage within 600 ps, for bus spread
        set_max_delay 600 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
        # No hold relation between asynchronous clocks
        set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
    }
}
