#==============================================================================
# scan_swap.tcl
# Plain flip-flops to scan flip-flops
#==============================================================================

# Every flip-flop becomes its scan twin of the same drive and threshold
# (DFFHQNx1 to SDFHx1). SE joins scan_en and SI is tied low until the chains
# are stitched after placement. The reset synchronizer stages have no scan
# twin with an asynchronous pin, so each keeps its DFFASRHQNx1 and gets a
# multiplexer of its own in front of D. Any other sequential cell stops the
# flow.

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
# Scan multiplexer of a reset synchronizer stage
#------------------------------------------------------------------------------
# D = scan_en ? SI : D, as an AO22 with its own inverter of scan_en. The
# chains take the AO22's A2 pin as the stage's scan input. Both cells go
# beside the flip-flop when it is placed.
proc add_scan_mux { inst scan_net tie_net } {
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set name  [$inst getName]
  set mux      [odb::dbInst_create $block [$db findMaster $::env(SCAN_MUX_CELL)] ${name}_scan_mux]
  set inverter [odb::dbInst_create $block [$db findMaster $::env(SCAN_MUX_INVERTER)] ${name}_scan_inv]
  set enable_n [odb::dbNet_create $block ${name}_scan_en_n]
  set data     [odb::dbNet_create $block ${name}_scan_d]

  set d_pin [$inst findITerm D]
  set functional [$d_pin getNet]
  $d_pin disconnect
  $d_pin connect $data
  [$mux findITerm Y]  connect $data
  [$mux findITerm A1] connect $scan_net
  [$mux findITerm A2] connect $tie_net
  [$mux findITerm B1] connect $enable_n
  [$mux findITerm B2] connect $functional
  [$inverter findITerm A] connect $scan_net
  [$inverter findITerm Y] connect $enable_n
}

#------------------------------------------------------------------------------
# Swap
#------------------------------------------------------------------------------
set swapped 0
set muxed   0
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
    add_scan_mux $inst $scan_net $tie_net
    incr muxed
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

#------------------------------------------------------------------------------
# Clock gate test enables
#------------------------------------------------------------------------------
# Gates that synthesis inferred come with SE tied low. SE joins scan_en, as
# on the wrapper's gates, so that every gated register shifts.
set gates {}
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    lappend gates $inst
  }
}
set gates_joined 0
foreach inst $gates {
  set se [$inst findITerm SE]
  set net [$se getNet]
  if { $net == $scan_net } {
    continue
  }
  set tie ""
  if { $net != "NULL" } {
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set tie [$iterm getInst]
      }
    }
  }
  if { $net != "NULL" && ($tie == "" || ![string match TIELO* [[$tie getMaster] getName]]) } {
    utl::error FLW 915 "[$inst getName]: SE is driven by neither scan_en nor a low tie"
  }
  $se disconnect
  $se connect $scan_net
  if { $net != "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 } {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
  incr gates_joined
}
utl::info FLW 916 "$gates_joined clock gate test enables joined to scan_en"

# One tie cell for each SI, so that no tie net fans out across the die.
set tie_lib [get_name [get_property [lindex [get_lib_cell $tie_cell] 0] library]]
repair_tie_fanout -separation $::env(TIE_SEPARATION) $tie_lib/$tie_cell/$tie_port

utl::info FLW 914 "Scan swap: $swapped flip-flops swapped, $muxed reset synchronizer stages given a scan multiplexer"
