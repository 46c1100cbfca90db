#==============================================================================
# scan_stitch.tcl
# Scan chains stitched by location after global placement
#==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

#------------------------------------------------------------------------------
# Scan flip-flops by clock domain
#------------------------------------------------------------------------------
set domain_of {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach cell [all_registers -clock $clock -cells] {
    dict lappend domain_of [[sta::sta_to_db_inst $cell] getName] $name
  }
}

# The reset synchronizer stages shift through the multiplexer that the scan
# swap put in front of each.
proc scan_input { inst } {
  if { [string match SDF* [[$inst getMaster] getName]] } {
    return [$inst findITerm SI]
  }
  set mux [[ord::get_db_block] findInst "[$inst getName]_scan_mux"]
  if { $mux == "NULL" } {
    utl::error FLW 942 "[$inst getName] has no scan multiplexer"
  }
  return [$mux findITerm A2]
}

set flops {}
foreach inst [$block getInsts] {
  if { ![string match SDF* [[$inst getMaster] getName]] &&
       ![string match DFFASRHQNx1* [[$inst getMaster] getName]] } {
    continue
  }
  set name [$inst getName]
  if { ![dict exists $domain_of $name] || [llength [dict get $domain_of $name]] != 1 } {
    utl::error FLW 931 "$name is not clocked by exactly one clock"
  }
  dict lappend flops [dict get $domain_of $name] $inst
}

#------------------------------------------------------------------------------
# Synchronizer pairs
#------------------------------------------------------------------------------
# A first stage of sync_bit or sync_bus is stitched just ahead of its own
# second stage. Its output then feeds nothing but that stage, and no chain
# can end on it.
# Register names end in the suffix that synthesis added after the RTL
# name ($_DFF_P_ and the like), which the match leaves out. Tie cells are
# named after the pin that they drive, so only scan flip-flops count.
set register_of {}
dict for {clock members} $flops {
  foreach inst $members {
    dict set register_of [regsub {\$.*$} [$inst getName] {}] $inst
  }
}

set first_stage_of {}
set first_stages {}
dict for {register inst} $register_of {
  if { [regexp {^(.*[./]u_sync_[^./]+[./])stage1(.*)$} $register -> prefix bit] } {
    set second "${prefix}q${bit}"
  } elseif { [regexp {^(u_rst_[^./]+[./])u_stage1$} $register -> prefix] } {
    set second "${prefix}u_stage2"
  } else {
    continue
  }
  if { ![dict exists $register_of $second] } {
    utl::error FLW 932 "[$inst getName] has no second stage $second"
  }
  dict set first_stage_of [[dict get $register_of $second] getName] $inst
  dict set first_stages [$inst getName] 1
}
utl::info FLW 941 "[dict size $first_stages] synchronizer first stages paired with their second stages"

#------------------------------------------------------------------------------
# Chains per domain
#------------------------------------------------------------------------------
# Every domain gets one chain, and each further chain goes to the domain
# with the most flip-flops per chain. Chains are numbered in the order of
# SCAN_DOMAINS, which the port constraints follow.
set chain_count $::env(SCAN_CHAINS)
set domains $::env(SCAN_DOMAINS)
dict for {clock members} $flops {
  if { $clock ni $domains } {
    utl::error FLW 933 "Clock $clock clocks [llength $members] scan flip-flops but is not a scan domain"
  }
}
set chains_of {}
foreach clock $domains {
  if { ![dict exists $flops $clock] } {
    utl::error FLW 934 "Scan domain $clock has no scan flip-flops"
  }
  dict set chains_of $clock 1
}
for { set spare [expr {$chain_count - [llength $domains]}] } { $spare > 0 } { incr spare -1 } {
  set busiest ""
  set most 0.0
  foreach clock $domains {
    set load [expr {double([llength [dict get $flops $clock]]) / [dict get $chains_of $clock]}]
    if { $load > $most } {
      set most $load
      set busiest $clock
    }
  }
  dict incr chains_of $busiest
}

#------------------------------------------------------------------------------
# Order by location
#------------------------------------------------------------------------------
# A domain is cut into vertical strips of equal count, one for each chain.
# Each strip runs down its west half and back up its east half in bands of
# SCAN_BAND um, so that both ends of a chain lie towards the north edge,
# where the scan ports are.
proc location { inst } {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc serpentine { units band descending } {
  set keyed {}
  foreach unit $units {
    lassign [location $unit] x y
    set row [expr {int(floor($y / $band))}]
    lappend keyed [list $row $x $unit]
  }
  set order [expr {$descending ? "-decreasing" : "-increasing"}]
  set rows {}
  foreach item [lsort -integer -index 0 $order $keyed] {
    dict lappend rows [lindex $item 0] $item
  }
  set result {}
  set west_first 1
  dict for {row items} $rows {
    set direction [expr {$west_first ? "-increasing" : "-decreasing"}]
    foreach item [lsort -real -index 1 $direction $items] {
      lappend result [lindex $item 2]
    }
    set west_first [expr {!$west_first}]
  }
  return $result
}

proc by_x { units } {
  set keyed {}
  foreach unit $units {
    lappend keyed [list [lindex [location $unit] 0] $unit]
  }
  set result {}
  foreach item [lsort -real -index 0 $keyed] {
    lappend result [lindex $item 1]
  }
  return $result
}

set band $::env(SCAN_BAND)
set chains {}
set chain 0
foreach clock $domains {
  set units {}
  foreach inst [dict get $flops $clock] {
    if { ![dict exists $first_stages [$inst getName]] } {
      lappend units $inst
    }
  }
  set units [by_x $units]
  set count [dict get $chains_of $clock]
  for { set strip 0 } { $strip < $count } { incr strip } {
    set first [expr {$strip * [llength $units] / $count}]
    set last  [expr {($strip + 1) * [llength $units] / $count - 1}]
    set members [lrange $units $first $last]
    set half [expr {[llength $members] / 2}]
    set route [concat \
      [serpentine [lrange $members 0 [expr {$half - 1}]] $band 1] \
      [serpentine [lrange $members $half end] $band 0]]
    set order {}
    foreach inst $route {
      if { [dict exists $first_stage_of [$inst getName]] } {
        lappend order [dict get $first_stage_of [$inst getName]]
      }
      lappend order $inst
    }
    dict set chains $chain [list $clock $order]
    incr chain
  }
}

#------------------------------------------------------------------------------
# Stitch
#------------------------------------------------------------------------------
# Every SI pin was tied low by a tie cell of its own, which goes with it.
# The scan outputs are tied low in the netlist, possibly behind a port
# buffer: the tie goes, and the last flip-flop drives the port.
proc remove_tie { net } {
  if { $net == "NULL" } {
    return 0
  }
  set tie ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set tie [$iterm getInst]
    } else {
      return 0
    }
  }
  if { $tie == "" || ![string match TIE* [[$tie getMaster] getName]] ||
       [llength [$net getBTerms]] > 0 } {
    return 0
  }
  odb::dbInst_destroy $tie
  odb::dbNet_destroy $net
  return 1
}

proc output_net { inst pin } {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set block [ord::get_db_block]
    set net [odb::dbNet_create $block "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

proc port_input_net { name } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    utl::error FLW 935 "No port $name"
  }
  set net [$bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  # A port buffer, if any, drives the chain
  set loads [$net getITerms]
  if { [llength $loads] == 1 } {
    set buffer [[lindex $loads 0] getInst]
    if { [string match BUF* [[$buffer getMaster] getName]] } {
      return [[$buffer findITerm Y] getNet]
    }
  }
  return $net
}

proc drive_port { name net } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bterm [$block findBTerm $name]
  set port_net [$bterm getNet]
  set driver ""
  if { $port_net != "NULL" } {
    foreach iterm [$port_net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
  }
  if { $driver != "" && [string match BUF* [[$driver getMaster] getName]] } {
    set input [$driver findITerm A]
    set tied [$input getNet]
    $input disconnect
    $input connect $net
    return [remove_tie $tied]
  }
  if { $driver != "" && ![string match TIE* [[$driver getMaster] getName]] } {
    utl::error FLW 936 "$name is driven by [$driver getName], not by a tie cell"
  }

  # A port tied without a port buffer gets one, as every other output has
  set removed 0
  if { $driver != "" } {
    odb::dbInst_destroy $driver
    incr removed
  }
  if { $port_net == "NULL" } {
    set port_net [odb::dbNet_create $block $name]
    $bterm connect $port_net
  }
  set master [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)]
  set buffer [odb::dbInst_create $block $master "[regsub -all {[][]} $name {}]_buffer"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [expr {[$box yMin] - round(3.0 * $dbu)}]
  $buffer setPlacementStatus PLACED
  return $removed
}

set removed_ties 0
dict for {chain item} $chains {
  lassign $item clock order
  set net [port_input_net "scan_in\[$chain\]"]
  foreach inst $order {
    set si [scan_input $inst]
    set tied [$si getNet]
    $si disconnect
    incr removed_ties [remove_tie $tied]
    $si connect $net
    set net [output_net $inst QN]
  }
  incr removed_ties [drive_port "scan_out\[$chain\]" $net]
}

# A scan input that reaches its SI pin without a port buffer gets one, as
# every other input port has.
set port_buffer $::env(SCAN_PORT_BUFFER)
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net [$bterm getNet]
  if { [llength [$net getITerms]] != 1 } {
    continue
  }
  set load [lindex [$net getITerms] 0]
  if { [[$load getMTerm] getName] != "SI" &&
       ![string match *_scan_mux [[$load getInst] getName]] } {
    continue
  }
  set box [$bterm getBBox]
  insert_buffer -net [$net getName] -buffer_cell $port_buffer \
    -buffer_name scan_in${chain}_buffer -net_name scan_in${chain}_buffered \
    -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu) - 3.0}]]
}

# Port buffers join the supply nets
global_connect

set left_tied 0
foreach inst [$block getInsts] {
  if { [string match SDF* [[$inst getMaster] getName]] ||
       [string match DFFASRHQNx1* [[$inst getMaster] getName]] } {
    set net [[scan_input $inst] getNet]
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]] } {
        incr left_tied
      }
    }
  }
}
if { $left_tied > 0 } {
  utl::error FLW 937 "$left_tied scan inputs are still tied"
}

#------------------------------------------------------------------------------
# Chain list
#------------------------------------------------------------------------------
# Every SDFH cell, and every reset stage behind its AO22, shifts SI to QN
# inverted, so the flip-flop at position p
# sees scan_in inverted p times, and scan_out is scan_in inverted once per
# flip-flop.
set chain_file $::env(RESULTS_DIR)/scan_chains.tsv
set handle [open $chain_file w]
puts $handle "# Scan chains of $::env(DESIGN_NAME), written by flow/scan_stitch.tcl"
puts $handle "# scan_in\[chain\] drives SI of position 0; each flip-flop's QN drives the next SI,"
puts $handle "# and the last QN drives scan_out\[chain\]. instance: the name in the netlist, an"
puts $handle "# escaped identifier without its leading backslash. si_inversions: inversions"
puts $handle "# from scan_in\[chain\] to this SI pin, modulo 2. parity: inversions from"
puts $handle "# scan_in\[chain\] to scan_out\[chain\], modulo 2."
puts $handle [join {chain clock length parity position instance si_inversions} "\t"]
set longest 0
dict for {chain item} $chains {
  lassign $item clock order
  set length [llength $order]
  set longest [expr {max($longest, $length)}]
  set position 0
  foreach inst $order {
    puts $handle [join [list $chain $clock $length [expr {$length % 2}] $position \
      [string map {\\ {}} [$inst getName]] [expr {$position % 2}]] "\t"]
    incr position
  }
  utl::info FLW 938 [format "Scan chain %2d on %-8s %4d flip-flops" $chain $clock $length]
}
close $handle

# The clock tree step reorders the chains from this first list
file copy -force $chain_file $::env(RESULTS_DIR)/scan_chains_stitched.tsv

if { $longest > $::env(SCAN_MAX_LENGTH) } {
  utl::warn FLW 939 "Longest scan chain has $longest flip-flops, over $::env(SCAN_MAX_LENGTH)"
}
utl::info FLW 940 "Scan chains: [dict size $chains] stitched, $removed_ties tie cells removed, list in $chain_file"
