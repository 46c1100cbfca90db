#==============================================================================
# repair_options.tcl
# Hold repair bounds for laypnr's repair_timing
#==============================================================================

# laypnr pads ends that already meet the hold margin, which put about 1,800
# delay cells on ends with 9 ps or more in hand after global routing. Its
# -hold_missed_only keeps repair to the ends that miss the margin. The
# flow's helper takes no such option, so every call to it gets the flag.
if { [info commands ::flow_repair_timing_helper] == "" } {
  rename ::repair_timing_helper ::flow_repair_timing_helper
  proc ::repair_timing_helper { args } {
    ::flow_repair_timing_helper {*}$args -hold_missed_only
  }
}
puts "Timing repair options: -hold_missed_only"
