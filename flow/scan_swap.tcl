#==============================================================================
# scan_swap.tcl
# Plain flip-flops to scan flip-flops
#==============================================================================

# Every flip-flop becomes its scan twin of the same drive and threshold
# (DFFHQNx1 to SDFHx1). SE joins scan_en and SI is tied low until the chains
# are stitched after placement. The reset synchronizer flops have no scan
# twin with an asynchronous reset and keep their own cell, because their
# scan multiplexer is in the RTL. Any other sequential cell stops the flow.

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_port [$block findBTerm scan_en]
if { $scan_port == "NULL" || [$scan_port getNet] == "NULL" } {
  utl::error FLW 911 "scan_en is missing or unconnected"
}
set scan_net [$scan_port getNet]

lassign $::env(TIELO_CELL_AND_PORT) tie_cell tie_port
set tie_inst [odb::dbInst_create $block [$db findMaster $tie_cell] scan_si_tie]
set tie_net  [odb::dbNet_create $block scan_si_low]
[$tie_inst findITerm $tie_port] connect $tie_net

#------------------------------------------------------------------------------
# Swap
#------------------------------------------------------------------------------
set swapped 0
set kept    0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell   [$master getName]
  set name   [$inst getName]

  if { [regexp {^DFF([HL])QNx([123])_(ASAP7_75t_[A-Z]+)$} $cell -> edge drive flavour] } {
    set twin [$db findMaster SDF${edge}x${drive}_$flavour]
  } elseif { [regexp {^DFFASRHQNx1_} $cell] } {
    if { ![regexp {^u_rst_[a-z0-9_]+[./]} $name] } {
      utl::error FLW 912 "$name: $cell outside a reset synchronizer"
    }
    incr kept
    continue
  } elseif { [regexp {^(DFF|DHL|DLL)} $cell] } {
    utl::error FLW 913 "$name: $cell has no scan twin"
  } else {
    continue
  }

  $inst rename "${name}__plain"
  set scan [odb::dbInst_create $block $twin $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND} } {
      [$scan findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_net
  [$scan findITerm SI] connect $tie_net
  odb::dbInst_destroy $inst
  incr swapped
}

# One tie cell for each SI, so that no tie net fans out across the die.
set tie_lib [get_name [get_property [lindex [get_lib_cell $tie_cell] 0] library]]
repair_tie_fanout -separation $::env(TIE_SEPARATION) $tie_lib/$tie_cell/$tie_port

utl::info FLW 914 "Scan swap: $swapped flip-flops swapped, $kept reset synchronizer flops kept"
