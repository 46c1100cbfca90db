#==============================================================================
# cts_prepare.tcl
# Gates, macro clock pins and regions before the trees
#==============================================================================

source [file join [file dirname [info script]] regions.tcl]

# The trees are routed on M4 to M7, whose resistance is close to M5's and
# far below the platform's estimate for clock wires.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

#------------------------------------------------------------------------------
# Clock gates
#------------------------------------------------------------------------------
# The clock gate wrapper's ICGx1 drives the first buffers of its branch with
# an edge far slower than the clock slew limit allows, and the sizer may not
# pick clock gate cells. Every gate takes CTS_GATE_CELL before the trees.
set gate_master [[ord::get_db] findMaster $::env(CTS_GATE_CELL)]
set gates 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    $inst swapMaster $gate_master
    incr gates
  }
}
utl::info FLW 955 "$gates clock gates set to $::env(CTS_GATE_CELL)"

#------------------------------------------------------------------------------
# Macro clock pins off the clock nets
#------------------------------------------------------------------------------
# The tree builder would give the macros a tree of their own, timed apart
# from the registers. Their clock pins leave the clock nets here, and the
# repair step hangs each on a leaf of its register tree.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_name $source]
  }
}

set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || ![$iterm isInputSignal] } {
      continue
    }
    set ports {}
    foreach bterm [$net getBTerms] {
      lappend ports [$bterm getName]
    }
    if { [llength $ports] != 1 || [lindex $ports 0] ni $clock_ports } {
      continue
    }
    lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
utl::info FLW 952 "[llength $::macro_clock_pins] macro clock pins taken off their clock nets"

#------------------------------------------------------------------------------
# Regions lifted for the trees
#------------------------------------------------------------------------------
# The tree builder keeps its cells out of regions that they do not belong
# to, so the registers of the bank channels got leaves from beyond the
# channel ends, with edges near 110 ps. The regions are lifted here and
# set again by the repair step, with the tree's cells that stand inside
# them as new members.
set block [ord::get_db_block]
set ::lifted_regions {}
foreach region [$block getRegions] {
  set boxes {}
  foreach box [$region getBoundaries] {
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set group [$block findGroup [$region getName]]
  set members {}
  foreach inst [$group getInsts] {
    lappend members [$inst getName]
  }
  lappend ::lifted_regions [list [$region getName] [$region getRegionType] $boxes $members]
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}
utl::info FLW 956 "[llength $::lifted_regions] regions lifted for the clock trees"

# Options of the tree builder and the timing repair that only the tool flow
# knows
foreach tool_hook [list $::env(TOOL_HOOKS)/cts_options.tcl $::env(TOOL_HOOKS)/repair_options.tcl] {
  if { [file exists $tool_hook] } {
    source $tool_hook
  }
}
