#==============================================================================
# eco_procs.tcl
# Database edits of the ECO and their bookkeeping
#==============================================================================

# Names in the netlists are plain; the database escapes the brackets of
# names that are not bus bits.
proc eco_key { name } {
  return [string map {\\ {}} $name]
}

proc eco_db_name { name } {
  return [regsub -all {([][])} $name {\\\1}]
}

proc eco_index { } {
  set block [ord::get_db_block]
  set ::eco_insts [dict create]
  set ::eco_nets [dict create]
  foreach inst [$block getInsts] {
    dict set ::eco_insts [eco_key [$inst getName]] $inst
  }
  foreach net [$block getNets] {
    dict set ::eco_nets [eco_key [$net getName]] $net
  }
}

proc eco_inst { name } {
  if { ![dict exists $::eco_insts $name] } {
    utl::error FLW 1101 "ECO edit names $name, which is not in the layout"
  }
  return [dict get $::eco_insts $name]
}

proc eco_net { name } {
  if { ![dict exists $::eco_nets $name] } {
    utl::error FLW 1102 "ECO edit names net $name, which is not in the layout"
  }
  return [dict get $::eco_nets $name]
}

proc eco_touch { net } {
  if { $net != "NULL" } {
    dict set ::eco_touched [eco_key [$net getName]] 1
  }
}

#------------------------------------------------------------------------------
# Edits written by netlist_diff.py
#------------------------------------------------------------------------------
proc eco_create_cell { name master_name } {
  set master [[ord::get_db] findMaster $master_name]
  if { $master == "NULL" } {
    utl::error FLW 1103 "No cell $master_name for $name"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  dict set ::eco_insts $name $inst
  lappend ::eco_new_cells $inst
}

proc eco_create_register { name master_name root } {
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create [ord::get_db_block] $master [eco_db_name $name]]
  dict set ::eco_insts $name $inst
  lappend ::eco_new_cells $inst
  lappend ::eco_new_registers [list $inst $root]
}

proc eco_create_net { name } {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  dict set ::eco_nets $name $net
  eco_touch $net
}

proc eco_connect { inst_name pin net_name } {
  set inst [eco_inst $inst_name]
  set net [eco_net $net_name]
  set iterm [$inst findITerm $pin]
  if { $iterm == "NULL" } {
    utl::error FLW 1104 "$inst_name has no pin $pin"
  }
  set old [$iterm getNet]
  if { $old != "NULL" } {
    eco_touch $old
    lappend ::eco_released $old
    $iterm disconnect
  }
  $iterm connect $net
  eco_touch $net
  incr ::eco_reconnected
}

proc eco_remove_register { name } {
  lappend ::eco_removed_registers [eco_inst $name]
}

#------------------------------------------------------------------------------
# Scan chain list
#------------------------------------------------------------------------------
proc eco_read_chains { file } {
  set handle [open $file]
  set ::eco_chain_comments {}
  set ::eco_chain_header ""
  set ::eco_chains [dict create]
  set ::eco_chain_clock [dict create]
  foreach line [split [read $handle] "\n"] {
    if { $line == "" } {
      continue
    }
    if { [string index $line 0] == "#" } {
      lappend ::eco_chain_comments $line
      continue
    }
    set fields [split $line "\t"]
    if { $::eco_chain_header == "" } {
      set ::eco_chain_header $fields
      continue
    }
    lassign $fields chain clock length parity position instance inversions
    dict lappend ::eco_chains $chain $instance
    dict set ::eco_chain_clock $chain $clock
  }
  close $handle
}

proc eco_write_chains { file } {
  set handle [open $file w]
  foreach line $::eco_chain_comments {
    puts $handle $line
  }
  puts $handle "# Changed by the ECO of release 1.1 (eco/eco1/layout/eco_edit.tcl)"
  puts $handle [join $::eco_chain_header "\t"]
  dict for {chain order} $::eco_chains {
    set length [llength $order]
    set position 0
    foreach instance $order {
      puts $handle [join [list $chain [dict get $::eco_chain_clock $chain] $length \
        [expr {$length % 2}] $position $instance [expr {$position % 2}]] "\t"]
      incr position
    }
  }
  close $handle
}

# The scan input of a flip-flop: SI, or A2 of a reset stage's multiplexer
proc eco_scan_input { inst } {
  if { [string match SDF* [[$inst getMaster] getName]] } {
    return [$inst findITerm SI]
  }
  set mux [[ord::get_db_block] findInst "[$inst getName]_scan_mux"]
  if { $mux == "NULL" } {
    utl::error FLW 1105 "[$inst getName] has no scan input"
  }
  return [$mux findITerm A2]
}

proc eco_chain_of { name } {
  dict for {chain order} $::eco_chains {
    set position [lsearch -exact $order $name]
    if { $position >= 0 } {
      return [list $chain $position]
    }
  }
  return {}
}

# The pin that the scan path enters after position p of a chain
proc eco_chain_next_input { chain position } {
  set order [dict get $::eco_chains $chain]
  if { $position + 1 < [llength $order] } {
    return [eco_scan_input [eco_inst [lindex $order [expr {$position + 1}]]]]
  }
  set bterm [[ord::get_db_block] findBTerm "scan_out\[$chain\]"]
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [[$iterm getInst] findITerm A]
    }
  }
  utl::error FLW 1106 "scan_out\[$chain\] has no port buffer"
}

#------------------------------------------------------------------------------
# Locations and clock tree
#------------------------------------------------------------------------------
proc eco_center { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Root port of a clock net through buffers and inverters, or "" where a
# clock gate or other cell stands in between
proc eco_clock_root { net } {
  set seen 0
  while { $seen < 64 } {
    incr seen
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "" || ![regexp {^(BUF|HB|CKINV|INV)} [[$driver getMaster] getName]] } {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}
