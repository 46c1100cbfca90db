#==============================================================================
# clock_report.tcl
# Clock tree sinks, arrivals and slews at one corner
#==============================================================================

source [file join [file dirname [info script]] check_session.tcl]

proc value {pin property} {
  set value [get_property $pin $property]
  if { ![string is double -strict $value] || abs($value) > 1e9 } {
    return NA
  }
  return [format %.1f $value]
}

proc output_nets {inst} {
  set nets {}
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
    puts "TREEPIN $::clock_name [value $pin slew_max] [get_full_name $pin]"
    set net [get_nets -quiet -of_objects $pin]
    if { $net != "" && $net != "NULL" } {
      lappend nets $net
    }
  }
  return $nets
}

#------------------------------------------------------------------------------
# Trace each clock from its port
#------------------------------------------------------------------------------
# The trace is structural, so that a sink that the timer does not reach is
# still counted. It passes buffers, inverters, clock gates and any other
# cell that the clock enters, and stops at register and macro clock pins.
foreach clock [all_clocks] {
  set ::clock_name [get_name $clock]
  set sources [get_property $clock sources]
  if { [llength $sources] != 1 || ![get_property [lindex $sources 0] is_port] } {
    puts "CHECK-ERROR $::clock_name has no single port as its source"
    exit 2
  }
  set port [lindex $sources 0]
  puts "CLOCK $::clock_name [get_full_name $port] [get_property $clock period]"
  puts "TREEPIN $::clock_name [value $port slew_max] [get_full_name $port]"

  # A port's net is found by name, because the DEF reader leaves the port
  # outside the net's own pin list.
  set root [get_nets -quiet [get_full_name $port]]
  if { $root == "" } {
    puts "CHECK-ERROR no net on port [get_full_name $port]"
    exit 2
  }
  set frontier [list [list $root 0]]
  set seen [dict create]
  set buffers 0
  set inverters 0
  while { [llength $frontier] > 0 } {
    lassign [lindex $frontier 0] net inverted
    set frontier [lrange $frontier 1 end]
    set net_name [get_full_name $net]
    if { [dict exists $seen $net_name] } {
      continue
    }
    dict set seen $net_name 1

    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set inst [get_cells -of_objects $pin]
      set pin_name [get_full_name $pin]
      set arrivals "[value $pin arrival_max_rise] [value $pin arrival_min_rise] [value $pin slew_max]"
      puts "TREEPIN $::clock_name [value $pin slew_max] $pin_name"

      if { [get_property $inst is_clock_gate] } {
        puts "SINK $::clock_name gate $inverted $arrivals $pin_name"
        foreach next [output_nets $inst] {
          lappend frontier [list $next $inverted]
        }
      } elseif { [get_property $inst is_macro] || [get_property $inst is_memory] } {
        puts "SINK $::clock_name macro $inverted $arrivals $pin_name"
      } elseif { [get_property $pin is_register_clock] } {
        puts "SINK $::clock_name register $inverted $arrivals $pin_name"
      } elseif { [get_property $inst is_buffer] } {
        incr buffers
        foreach next [output_nets $inst] {
          lappend frontier [list $next $inverted]
        }
      } elseif { [get_property $inst is_inverter] } {
        incr inverters
        foreach next [output_nets $inst] {
          lappend frontier [list $next [expr {!$inverted}]]
        }
      } else {
        puts "LOGIC $::clock_name [get_property $inst ref_name] $pin_name"
        foreach next [output_nets $inst] {
          lappend frontier [list $next $inverted]
        }
      }
    }
  }
  puts "TREE $::clock_name buffers $buffers inverters $inverters nets [dict size $seen]"
}

#------------------------------------------------------------------------------
# Timer's own view, for the log
#------------------------------------------------------------------------------
foreach clock [all_clocks] {
  report_clock_latency -clock [get_name $clock] -digits 1
}
puts "CHECK-DONE"
