#==============================================================================
# pins.tcl
# South bus order and north edge pins
#==============================================================================

# Spread the pins evenly over the core's width, each on a track, and keep
# the order of the list from west to east.
proc place_edge { names side } {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set die    [$block getDieArea]
  set core   [$block getCoreArea]
  set layer  $::env(PIN_LAYER)
  set length $::env(PIN_LENGTH)

  set grid  [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set xs    [$grid getGridX]
  set pitch [expr {double([lindex $xs 1] - [lindex $xs 0]) / $dbu}]
  set x0    [expr {double([lindex $xs 0]) / $dbu}]

  set left  [expr {double([$core xMin]) / $dbu}]
  set right [expr {double([$core xMax]) / $dbu}]
  set count [llength $names]
  set step  [expr {floor(($right - $left) / $count / $pitch) * $pitch}]
  if { $step < $pitch } {
    utl::error FLW 901 "$count pins do not fit on the $side edge"
  }
  set first [expr {$left + ($right - $left - ($count - 1) * $step) / 2.0}]
  set first [expr {$x0 + round(($first - $x0) / $pitch) * $pitch}]
  if { $side == "south" } {
    set y [expr {double([$die yMin]) / $dbu + $length / 2.0}]
  } else {
    set y [expr {double([$die yMax]) / $dbu - $length / 2.0}]
  }

  set x $first
  foreach name $names {
    if { [$block findBTerm $name] == "NULL" } {
      utl::error FLW 902 "Pin $name is not in the netlist"
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] \
      -pin_size [list 0.024 $length] -force_to_die_boundary
    set x [expr {$x + $step}]
  }
  puts [format "%-5s edge: %d pins, pitch %.3f um, x %.3f to %.3f" \
    $side $count $step $first [expr {$x - $step}]]
}

#------------------------------------------------------------------------------
# South edge, in the neighbours' order
#------------------------------------------------------------------------------
set south {}
foreach lane {0 1 2 3} {
  lappend south rx_clk$lane lane${lane}_valid lane${lane}_marker
  for { set bit 0 } { $bit < 64 } { incr bit } {
    lappend south "lane${lane}_data\[$bit\]"
  }
}
# out_carrier runs from its top bit, as out_data does.
lappend south out_valid {out_carrier[1]} {out_carrier[0]} out_marker
for { set bit 127 } { $bit >= 0 } { incr bit -1 } {
  lappend south "out_data\[$bit\]"
}

#------------------------------------------------------------------------------
# North edge, by interface
#------------------------------------------------------------------------------
proc bus_bits { name width } {
  set bits {}
  for { set bit 0 } { $bit < $width } { incr bit } {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

set north [concat \
  [bus_bits s_axi_awaddr 12] s_axi_awvalid s_axi_awready \
  [bus_bits s_axi_wdata 32] [bus_bits s_axi_wstrb 4] s_axi_wvalid s_axi_wready \
  [bus_bits s_axi_bresp 2] s_axi_bvalid s_axi_bready \
  [bus_bits s_axi_araddr 12] s_axi_arvalid s_axi_arready \
  [bus_bits s_axi_rdata 32] [bus_bits s_axi_rresp 2] s_axi_rvalid s_axi_rready \
  ctl_clk rst_ctl_n \
  rst_rx0_n rst_rx1_n rst_rx2_n rst_rx3_n rst_core_n core_clk \
  [bus_bits ref_time 24] ref_sym \
  err_valid [bus_bits err_carrier 2] [bus_bits err_freq 16] \
  test_mode scan_en [bus_bits scan_in 16] [bus_bits scan_out 16] \
  out_ready]

# Every signal pin must be on one of the two lists.
set listed [concat $south $north]
foreach bterm [[ord::get_db_block] getBTerms] {
  set type [$bterm getSigType]
  if { $type == "POWER" || $type == "GROUND" } {
    continue
  }
  if { [lsearch -exact $listed [$bterm getName]] < 0 } {
    utl::error FLW 903 "Pin [$bterm getName] has no place in the pin plan"
  }
}

place_edge $south south
place_edge $north north
