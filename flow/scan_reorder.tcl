#==============================================================================
# scan_reorder.tcl
# Scan chains reordered by clock leaf after the trees
#==============================================================================

# The chains were stitched by location before the trees stood, so neighbours
# on a chain often hang on different leaves. Each such step is a hold path
# with the skew between two leaves against it, and the repair gave those
# steps more delay cells than any other path. Here every chain keeps its
# flip-flops and its ends, but the flip-flops of one clock leaf follow each
# other, in their stitched order, and the leaves follow in the order in
# which the chain first reached them. A synchronizer's first stage stays
# just ahead of its second stage.

set block [ord::get_db_block]

proc reorder_scan_input { inst } {
  if { [string match SDF* [[$inst getMaster] getName]] } {
    return [$inst findITerm SI]
  }
  set mux [[ord::get_db_block] findInst "[$inst getName]_scan_mux"]
  if { $mux == "NULL" } {
    utl::error FLW 971 "[$inst getName] has no scan multiplexer"
  }
  return [$mux findITerm A2]
}

proc reorder_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}

#------------------------------------------------------------------------------
# Chain list
#------------------------------------------------------------------------------
set stitched_file $::env(RESULTS_DIR)/scan_chains_stitched.tsv
set chain_file $::env(RESULTS_DIR)/scan_chains.tsv
set handle [open $stitched_file]
set header ""
set members {}
set clock_of {}
set comments {}
foreach line [split [read $handle] "\n"] {
  if { $line == "" } {
    continue
  }
  if { [string index $line 0] == "#" } {
    lappend comments $line
    continue
  }
  set fields [split $line "\t"]
  if { $header == "" } {
    set header $fields
    continue
  }
  if { [llength $fields] != 7 } {
    utl::error FLW 972 "Unreadable line in $stitched_file: $line"
  }
  lassign $fields chain clock length parity position instance inversions
  set inst [$block findInst $instance]
  if { $inst == "NULL" } {
    utl::error FLW 973 "$instance of chain $chain is not in the design"
  }
  dict lappend members $chain $inst
  dict set clock_of $chain $clock
}
close $handle

#------------------------------------------------------------------------------
# New order
#------------------------------------------------------------------------------
set moved_steps 0
set leaf_steps_before 0
set leaf_steps_after 0
set removed_buffers 0
dict for {chain order} $members {
  # Units of one flip-flop, or a synchronizer's two stages
  set units {}
  set index 0
  while { $index < [llength $order] } {
    set inst [lindex $order $index]
    set name [$inst getName]
    if { [regexp {[./]u_sync_[^./]+[./]stage1} $name] || [regexp {^u_rst_[^./]+[./]u_stage1$} $name] } {
      lappend units [lrange $order $index [expr {$index + 1}]]
      incr index 2
    } else {
      lappend units [list $inst]
      incr index
    }
  }

  set groups {}
  foreach unit $units {
    set leaf [[[lindex $unit 0] findITerm CLK] getNet]
    dict lappend groups [$leaf getName] $unit
  }
  set new_order {}
  dict for {leaf grouped} $groups {
    foreach unit $grouped {
      lappend new_order {*}$unit
    }
  }
  if { [llength $new_order] != [llength $order] } {
    utl::error FLW 974 "Chain $chain lost flip-flops in the new order"
  }

  # Leaf changes along the chain, before and after
  foreach list [list $order $new_order] counter {leaf_steps_before leaf_steps_after} {
    set previous ""
    foreach inst $list {
      set leaf [[[$inst findITerm CLK] getNet] getName]
      if { $previous != "" && $leaf != $previous } {
        incr $counter
      }
      set previous $leaf
    }
  }

  # The scan-in net and the buffers that served the old steps
  set head_net [[reorder_scan_input [lindex $order 0]] getNet]
  set step_buffers {}
  foreach inst [lrange $order 1 end] {
    set net [[reorder_scan_input $inst] getNet]
    set driver [reorder_driver $net]
    while { $driver != "" && [regexp {^(BUF|HB)} [[$driver getMaster] getName]] } {
      lappend step_buffers $driver
      set driver [reorder_driver [[$driver findITerm A] getNet]]
    }
  }

  # The scan-out port is driven by a port buffer from the last QN
  set out_bterm [$block findBTerm "scan_out\[$chain\]"]
  set out_buffer [reorder_driver [$out_bterm getNet]]
  if { $out_buffer == "" || ![regexp {^(BUF|HB)} [[$out_buffer getMaster] getName]] } {
    set driver [expr {$out_buffer == "" ? "nothing" : [[$out_buffer getMaster] getName]}]
    utl::error FLW 975 "scan_out\[$chain\] is driven by $driver, not by a port buffer"
  }

  # Stitch again
  foreach inst $order {
    [reorder_scan_input $inst] disconnect
  }
  set net $head_net
  foreach inst $new_order {
    [reorder_scan_input $inst] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if { $net == "NULL" } {
      set net [odb::dbNet_create $block "[$inst getName]_scan_QN"]
      $output connect $net
    }
  }
  set out_input [$out_buffer findITerm A]
  set old_tail [$out_input getNet]
  $out_input disconnect
  $out_input connect $net

  # Buffers that now drive nothing go
  lappend step_buffers [reorder_driver $old_tail]
  foreach buffer $step_buffers {
    if { $buffer == "" || ![regexp {^(BUF|HB)} [[$buffer getMaster] getName]] } {
      continue
    }
    set output [[$buffer findITerm Y] getNet]
    if { $output != "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0) } {
      continue
    }
    odb::dbInst_destroy $buffer
    if { $output != "NULL" } {
      odb::dbNet_destroy $output
    }
    incr removed_buffers
  }

  foreach old $order new $new_order {
    if { $old != $new } {
      incr moved_steps
    }
  }
  dict set members $chain $new_order
}

#------------------------------------------------------------------------------
# Chain list written again
#------------------------------------------------------------------------------
set handle [open $chain_file w]
foreach line $comments {
  puts $handle [string map {"written by flow/scan_stitch.tcl" \
    "stitched by flow/scan_stitch.tcl and reordered by flow/scan_reorder.tcl"} $line]
}
puts $handle [join $header "\t"]
dict for {chain order} $members {
  set length [llength $order]
  set position 0
  foreach inst $order {
    puts $handle [join [list $chain [dict get $clock_of $chain] $length [expr {$length % 2}] \
      $position [string map {\\ {}} [$inst getName]] [expr {$position % 2}]] "\t"]
    incr position
  }
}
close $handle

utl::info FLW 976 [format "Scan chains reordered by clock leaf: %d positions changed, leaf changes %d before and %d after, %d step buffers removed" \
  $moved_steps $leaf_steps_before $leaf_steps_after $removed_buffers]
