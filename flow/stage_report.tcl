#==============================================================================
# stage_report.tcl
# Setup, hold and clock figures per clock and corner
#==============================================================================

# Defines report_stage, which the later stages call on their own database.
# Each clock is a path group, so its endpoints' slacks give its worst and
# total negative slack.
proc ::endpoint_slacks { clock corner check } {
  sta::redirect_string_begin
  report_checks -path_delay $check -path_group $clock -group_path_count 1000000 \
    -endpoint_path_count 1 -format end -scenes $corner -digits 1
  set text [sta::redirect_string_end]
  set worst ""
  set total 0.0
  set failing 0
  foreach line [split $text "\n"] {
    if { [regexp {\s(-?[0-9.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> slack] } {
      if { $worst == "" || $slack < $worst } {
        set worst $slack
      }
      if { $slack < 0 } {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
  }
  if { $worst == "" } {
    set worst "none"
  }
  return [list $worst $total $failing]
}

proc ::report_stage { stage } {
  set lines {}
  lappend lines "Stage $stage: function mode with scan_en free (slow, fast), scan mode where loaded"
  lappend lines [format "%-10s %-9s %10s %11s %6s %10s %11s %6s" \
    clock scene "setup WNS" "setup TNS" fail "hold WNS" "hold TNS" fail]
  set clocks {}
  foreach clock [all_clocks] {
    lappend clocks [get_name $clock]
  }
  # Scenes of the scan mode are reported too where the stage defined them
  set scenes {}
  foreach scene [sta::scenes] {
    lappend scenes [$scene name]
  }
  set corners {slow fast}
  foreach scene {scan_slow scan_fast} {
    if { $scene in $scenes } {
      lappend corners $scene
    }
  }
  foreach clock [lsort $clocks] {
    foreach corner $corners {
      lassign [::endpoint_slacks $clock $corner max] setup_worst setup_total setup_failing
      lassign [::endpoint_slacks $clock $corner min] hold_worst hold_total hold_failing
      lappend lines [format "%-10s %-9s %10s %11.1f %6d %10s %11.1f %6d" $clock $corner \
        $setup_worst $setup_total $setup_failing $hold_worst $hold_total $hold_failing]
    }
  }
  set text [join $lines "\n"]
  puts $text

  set handle [open $::env(REPORTS_DIR)/${stage}_clocks.rpt w]
  puts $handle $text
  close $handle

  foreach corner {slow fast} {
    puts "Clock skew and latency at the $corner corner"
    report_clock_skew -setup -scenes $corner -digits 1
    report_clock_latency -scenes $corner -include_internal_latency -digits 1
  }
  report_design_area
}
