#==============================================================================
# ci_checks.tcl
# Constraint, macro and supply checks after global placement
#==============================================================================

# Each check prints its findings and counts as failed on any. A check that
# cannot run stops the script, which the make target also reads as a failure.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set db_file $::env(RESULTS_DIR)/3_3_place_gp.odb
if { [info exists ::env(CI_DB_FILE)] } {
  set db_file $::env(CI_DB_FILE)
}
read_db $db_file
source $::env(PLATFORM_DIR)/setRC.tcl

set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set failures {}

proc fail { check message } {
  global failures
  lappend failures $check
  puts "CI CHECK FAIL $check: $message"
}

#------------------------------------------------------------------------------
# Constraints that match nothing
#------------------------------------------------------------------------------
# The project's own constraint file is read here, not the flow's rewritten
# copy, so that a name that matches nothing still shows.
sta::redirect_string_begin
set sdc_status [catch { read_sdc $::env(SDC_FILE) } sdc_error]
set sdc_log [sta::redirect_string_end]
puts $sdc_log
if { $sdc_status } {
  fail sdc "read_sdc stopped: $sdc_error"
}
foreach line [split $sdc_log "\n"] {
  if { [regexp {WARNING|ERROR} $line] } {
    fail sdc $line
  }
}

#------------------------------------------------------------------------------
# Unconstrained endpoints and clocking
#------------------------------------------------------------------------------
# Timing is brought up to date first, so that the report holds only what
# check_setup finds and not the libraries' warnings on loading.
estimate_parasitics -placement
report_worst_slack -max -digits 1

set setup_file $::env(REPORTS_DIR)/ci_check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock \
  -loops -generated_clocks > $setup_file
set handle [open $setup_file]
set setup_log [string trim [read $handle]]
close $handle
puts $setup_log
if { $setup_log != "" } {
  fail check_setup "[llength [split $setup_log "\n"]] lines in $setup_file"
}

#------------------------------------------------------------------------------
# Macros
#------------------------------------------------------------------------------
# Every macro is fixed, inside the core, on the manufacturing grid with its
# origin on an M4 track, and overlaps no other macro.
set core [$block getCoreArea]
set grid [expr {round(0.001 * $dbu)}]
set track [expr {round(0.048 * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
if { [llength $macros] != 12 } {
  fail macros "[llength $macros] macros, expected 12"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [$inst getOrigin] x y
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    fail macros "$name is [$inst getPlacementStatus], not fixed"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
       [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    fail macros "$name lies outside the core"
  }
  if { $x % $grid != 0 || $y % $grid != 0 } {
    fail macros "$name is off the manufacturing grid"
  }
  if { $y % $track != 0 } {
    fail macros "$name has its pins off the M4 tracks"
  }
  foreach other $macros {
    if { $other == $inst } {
      break
    }
    set other_box [$other getBBox]
    if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
         [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      fail macros "$name overlaps [$other getName]"
    }
  }
}

#------------------------------------------------------------------------------
# Supplies
#------------------------------------------------------------------------------
# Cells added since the grid was built must have joined VDD and VSS too.
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type ni {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != $type } {
      incr open_pins
      if { $open_pins <= 10 } {
        puts "Open supply pin: [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if { $open_pins > 0 } {
  fail supply "$open_pins supply pins are not on a supply net"
}

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if { $net == "NULL" } {
    fail supply "no net $net_name"
    continue
  }
  if { [llength [$net getBTerms]] == 0 } {
    fail supply "$net_name has no block pins"
  }
  if { [catch { check_power_grid -net $net_name -floorplanning } message] } {
    fail supply "$net_name grid: $message"
  }
}

#------------------------------------------------------------------------------
# Verdict
#------------------------------------------------------------------------------
if { [llength $failures] > 0 } {
  puts "CI CHECKS FAIL: [lsort -unique $failures]"
  exit 1
}
puts "CI CHECKS PASS"
