#==============================================================================
# check_session.tcl
# Layout, one corner and parasitics for the checks
#==============================================================================

# Read by bus_report.tcl and clock_report.tcl. One corner is loaded in each
# session, so that pin arrivals and slews belong to that corner alone.

proc check_env {name} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    puts "CHECK-ERROR $name is not set"
    exit 2
  }
  return $::env($name)
}

proc check_file {path} {
  if { ![file readable $path] } {
    puts "CHECK-ERROR cannot read $path"
    exit 2
  }
  return $path
}

#------------------------------------------------------------------------------
# Views
#------------------------------------------------------------------------------
# The cell and macro views are the flow's (LVT, RVT and SLVT, NLDM). The
# macros have a typical view only, which both corners read.
set platform [check_env CHECK_PLATFORM]
set corner   [check_env CHECK_CORNER]
if { ![dict exists {slow SS fast FF} $corner] } {
  puts "CHECK-ERROR unknown corner $corner"
  exit 2
}
set corner_tag [dict get {slow SS fast FF} $corner]
set macros     {fakeregfile_64x64 fakeram_256x128}

read_lef [check_file $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  read_lef [check_file $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
foreach macro $macros {
  read_lef [check_file $platform/lef/$macro.lef]
}

foreach vt {LVT RVT SLVT} {
  foreach {group date} {AO 211120 OA 211120 SIMPLE 211120 INVBUF 220122} {
    read_liberty [check_file \
      $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_$date.lib.gz]
  }
  read_liberty [check_file $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner_tag}_nldm_220123.lib]
}
foreach macro $macros {
  read_liberty [check_file $platform/lib/NLDM/$macro.lib]
}
read_def [check_file [check_env CHECK_DEF]]

#------------------------------------------------------------------------------
# Constraints
#------------------------------------------------------------------------------
# SIGNOFF_MODE makes the functional SDC hold scan_en and test_mode at 0, as
# sign-off does. A built tree is timed with propagated clocks.
set ::env(SIGNOFF_MODE) [check_env CHECK_MODE]
set ::clock_tree_built [expr {[check_env CHECK_PROPAGATED] == 1}]
read_sdc [check_file [check_env CHECK_SDC]]
if { $::clock_tree_built } {
  set_propagated_clock [all_clocks]
}

#------------------------------------------------------------------------------
# Parasitics
#------------------------------------------------------------------------------
if { [info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) != "" } {
  read_spef [check_file $::env(CHECK_SPEF)]
  set check_parasitics "SPEF [file tail $::env(CHECK_SPEF)]"
} else {
  source [check_file $platform/setRC.tcl]
  estimate_parasitics -placement
  set check_parasitics "placement estimate"
}
puts "CHECK-SESSION corner $corner mode $::env(CHECK_MODE)\
  propagated $::clock_tree_built parasitics $check_parasitics"
