#==============================================================================
# placed_timing.tcl
# Slow-corner setup timing of the placed design
#==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb

# The constraints hold scan_en and test_mode at their function-mode value
# only where SIGNOFF_MODE is set, as in sign-off.
if { ![info exists ::env(SIGNOFF_MODE)] } {
  set ::env(SIGNOFF_MODE) func
}
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set corner slow

#------------------------------------------------------------------------------
# Whole design
#------------------------------------------------------------------------------
puts "Placed timing, mode $::env(SIGNOFF_MODE), corner $corner, placement parasitics"
report_worst_slack -max -digits 1
report_tns -max -digits 1

#------------------------------------------------------------------------------
# By clock
#------------------------------------------------------------------------------
# Each path group is a capture clock. The end-point list gives each group's
# worst and total negative slack.
puts [format "%-10s %10s %12s %10s" clock "WNS (ps)" "TNS (ps)" failing]
set clocks {}
foreach clock [all_clocks] {
  lappend clocks [get_name $clock]
}
set clocks [lsort $clocks]
set failing_units {}

foreach clock $clocks {
  sta::redirect_string_begin
  report_checks -path_delay max -path_group $clock -group_path_count 1000000 \
    -endpoint_path_count 1 -format end -scenes $corner -digits 1
  set text [sta::redirect_string_end]
  set worst ""
  set total 0.0
  set failing 0
  foreach line [split $text "\n"] {
    if { [regexp {^(\S+).*\s(-?[0-9.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> endpoint slack] } {
      if { $worst == "" || $slack < $worst } {
        set worst $slack
      }
      if { $slack < 0 } {
        set total [expr {$total + $slack}]
        incr failing
        if { ![regexp {^u_([a-z_]+[0-9]?)} $endpoint -> unit] } {
          set unit $endpoint
        }
        dict incr failing_units "$clock $unit"
      }
    }
  }
  puts [format "%-10s %10s %12.1f %10d" $clock $worst $total $failing]
}

puts "\nFailing endpoints by unit"
dict for {key count} $failing_units {
  puts [format "%-30s %6d" $key $count]
}

foreach clock $clocks {
  puts "\nWorst paths captured by $clock"
  report_checks -path_delay max -path_group $clock -group_path_count 3 \
    -scenes $corner -format end -digits 1
  report_checks -path_delay max -path_group $clock -group_path_count 1 \
    -scenes $corner -fields {slew capacitance fanout} -digits 1
}
