#==============================================================================
# bus_report.tcl
# Gray pointer bus delays at one corner
#==============================================================================

source [file join [file dirname [info script]] check_session.tcl]

proc clock_names {pin} {
  set names {}
  foreach clock [get_property $pin clocks] {
    lappend names [get_name $clock]
  }
  return [join [lsort $names] ,]
}

proc numbers {values} {
  set kept {}
  foreach value $values {
    if { [string is double -strict $value] && abs($value) < 1e9 } {
      lappend kept $value
    }
  }
  return $kept
}

#------------------------------------------------------------------------------
# First synchronizer stages
#------------------------------------------------------------------------------
# Every synchronizer register is named stage1 in its wrapper, and a bus
# wrapper holds more than one bit of it.
set stages [dict create]
foreach cell [get_cells -hierarchical -quiet *stage1*] {
  set name [get_full_name $cell]
  if { ![regexp {^(.+)[./]stage1\[([0-9]+)\]} $name -> owner bit] } {
    continue
  }
  if { [llength [get_pins -quiet -of_objects $cell -filter is_register_clock]] != 1 } {
    continue
  }
  dict lappend stages $owner [list $bit $cell]
}

#------------------------------------------------------------------------------
# Launch to first stage, per bit
#------------------------------------------------------------------------------
# Arrivals at D count from the launch register's clock pin: its clock
# latency is taken off, and with ideal clocks the launch edge is at 0.
dict for {owner bits} $stages {
  if { [llength $bits] < 2 } {
    continue
  }
  puts "BUS $owner [llength $bits]"
  set worst_late ""
  foreach entry [lsort -integer -index 0 $bits] {
    lassign $entry bit cell
    set data    [get_pins -quiet -of_objects $cell -filter "name == D"]
    set capture [get_pins -quiet -of_objects $cell -filter is_register_clock]
    if { [llength $data] != 1 } {
      puts "BIT-ERROR $owner $bit no D pin on [get_full_name $cell]"
      continue
    }

    set starts [get_fanin -to $data -startpoints_only -flat]
    if { [llength $starts] != 1 || [get_property [lindex $starts 0] is_port] } {
      set names {}
      foreach start $starts {
        lappend names [get_full_name $start]
      }
      puts "BIT-ERROR $owner $bit launch is not one register: $names"
      continue
    }
    set launch [lindex $starts 0]

    if { $::clock_tree_built } {
      set latency_late  [get_property $launch arrival_max_rise]
      set latency_early [get_property $launch arrival_min_rise]
    } else {
      set latency_late  0.0
      set latency_early 0.0
    }
    set late  [numbers [list [get_property $data arrival_max_rise] [get_property $data arrival_max_fall]]]
    set early [numbers [list [get_property $data arrival_min_rise] [get_property $data arrival_min_fall]]]
    if { [llength $late] == 0 || [llength $early] == 0 \
           || [llength [numbers [list $latency_late $latency_early]]] != 2 } {
      puts "BIT-ERROR $owner $bit no arrival at [get_full_name $data]"
      continue
    }
    set late  [expr {[tcl::mathfunc::max {*}$late] - $latency_late}]
    set early [expr {[tcl::mathfunc::min {*}$early] - $latency_early}]

    puts [format "BIT %s %s %.1f %.1f %s %s %s" $owner $bit $late $early \
      [clock_names $launch] [clock_names $capture] [get_full_name $launch]]
    if { $worst_late == "" || $late > [lindex $worst_late 0] } {
      set worst_late [list $late $launch $data]
    }
  }

  # Slowest bit in full, for the log
  if { $worst_late != "" } {
    lassign $worst_late late launch data
    report_checks -from $launch -to $data -path_delay max \
      -format full_clock_expanded -fields {slew cap fanout} -digits 1
  }
}
puts "CHECK-DONE"
