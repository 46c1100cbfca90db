#==============================================================================
# synth.tcl
# gatesyn synthesis script for leery_cata
#==============================================================================

# Run from the repository root:
#   gatesyn tools/synth.tcl [top=leery_cata] [lanes=4] [out=build/synth]
#                           [files=rtl/files.f] [sdc=constraints/leery_cata.sdc]
#                           [gating=1] [threads=4] [ctl_period=1777.8]

set settings [dict create \
    top     leery_cata \
    lanes   4 \
    out     build/synth \
    files   rtl/files.f \
    sdc     constraints/leery_cata.sdc \
    gating  1 \
    threads 4 \
    ctl_period 1777.8]
foreach word $argv {
    if {![regexp {^([a-z_]+)=(.*)$} $word -> key value] || ![dict exists $settings $key]} {
        error "synth.tcl: unknown setting '$word'"
    }
    dict set settings $key $value
}
foreach key [dict keys $settings] {
    set $key [dict get $settings $key]
}
file mkdir $out
file delete -force $out/hints

#==============================================================================
# Libraries
#==============================================================================
# LVT comes first, so it gives the flip-flops and the units (ps, fF), and
# SLVT last.
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM

set libraries {}
foreach vt {LVT RVT SLVT} {
    lappend libraries \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
lappend libraries $lib_dir/fakeregfile_64x64.lib $lib_dir/fakeram_256x128.lib
read_liberty $libraries

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library [list \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform/lef/fakeregfile_64x64.lef \
    $platform/lef/fakeram_256x128.lef]

# The platform's own bars, then every register kind that the scan swap
# cannot replace: it expects DFFHQN and turns it into SDFH. Flip-flops are
# LVT only, for a short clock tree. SLVT is left to the layout's repair of
# slow paths, so synthesis maps to LVT and RVT alone. The reset
# synchronizers' DFFASRHQNx1 and the wrappers' ICGx1 are instantiated and
# stay.
set barred {
    *x1p*_ASAP7* *xp*_ASAP7*
    SDF* ICG* DFFHQx4* DFFL* DHL* DLL* DFFASR*
    DFFHQN*_ASAP7_75t_R
    *_ASAP7_75t_SL
}
set_dont_use $barred
if {$gating} {
    unset_dont_use ICGx1_ASAP7_75t_R
}

#==============================================================================
# Design
#==============================================================================
set sources {}
set list_file [open $files]
foreach line [split [read $list_file] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
    lappend sources $line
}
close $list_file

# lanes= (empty) serves a unit top without the parameter
if {$lanes ne ""} {
    read_rtl -parameter DEROT_LANES=$lanes
}
read_rtl -top $top $sources

#==============================================================================
# Settings
#==============================================================================
set_thread_count $threads

# Registers keep their names and polarity, so that equivalence and the
# sign-off RTL comparison can pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Every enabled group of eight bits or more gets a gate, whatever the cost
# rule of -auto would say. Registers behind a clk_gate of the RTL get no
# second gate in series, which would deepen their branch of the tree. An
# inferred gate has its test enable tied low, and the scan insertion of the
# layout joins it to scan_en.
if {$gating} {
    set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 8 -not_behind_gates
}

#==============================================================================
# Constraints and synthesis
#==============================================================================
read_sdc -read_dir /opt/signoff $sdc

# Every synchronous reset passes the test-mode bypass of its synchronizer,
# so the enable of a register with a reset reads test_mode and a reset port.
# A port that a false path cuts, or one without an input delay, counts as
# asynchronous here, and an enable that reads one keeps its multiplexer. For
# synthesis alone, test_mode loses its false path and the reset ports are
# timed like it. Their paths through logic alone to the AXI ready outputs
# are used only in scan capture, so they are held to one ctl_clk period
# rather than to the half period from a core_clk launch, which the 980 ps
# output budget leaves no room in.
set test_ports [get_ports -quiet {test_mode rst_core_n rst_ctl_n rst_rx*_n}]
set reset_ports [get_ports -quiet {rst_core_n rst_ctl_n rst_rx*_n}]
set bypass [expr {$gating && [llength $test_ports] == 7}]
if {$bypass} {
    unset_path_exceptions -from [get_ports test_mode]
    set_input_delay -clock core_clk -max 200 $reset_ports
    set_max_delay $ctl_period -from $test_ports -to [all_outputs]
}

synthesize -stages $out/stages

# Reports by the project's constraints
if {$bypass} {
    unset_path_exceptions -from $test_ports -to [all_outputs]
    unset_input_delay -clock core_clk $reset_ports
    set_false_path -from [get_ports test_mode]
}
if {$gating} {
    write_hints $out/hints
}

#==============================================================================
# Results
#==============================================================================
report_results                    > $out/results.txt
report_cell_usage                 > $out/cell_usage.txt
report_estimate                   > $out/estimate.txt
report_checks -path_count 20 -group_path_count 5 > $out/paths.txt
report_wns -max                   > $out/wns.txt
report_tns -max                   > $out/tns.txt

write_netlist $out/$top.v
