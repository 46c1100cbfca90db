#==============================================================================
# port_regions.tcl
# Port buffers join the region of the cells that they serve
#==============================================================================

# The flow buffers the ports just before global placement, and the new
# buffers belong to no region, so the placer keeps them out of the lane
# clusters. With a lane's elastic buffer at the west end of its cluster,
# lane 2's 64 data buffers went east of lane 3's cluster, and each data bit
# crossed lane 3's elastic buffer twice on its way to the capture registers
# (flow run C9). PORT_BUFFER_REGIONS lists region names, or glob patterns of
# them: global placement first adds each port buffer to the region of the
# cells on its far side, where all of them stand in one region that the
# list names. Empty, nothing changes.
proc ::port_buffers_join_regions { } {
  set block [ord::get_db_block]
  set joined 0
  foreach bterm [$block getBTerms] {
    set port_net [$bterm getNet]
    if { $port_net == "NULL" || [$port_net getSigType] != "SIGNAL" } {
      continue
    }
    foreach port_iterm [$port_net getITerms] {
      set inst [$port_iterm getInst]
      if { [$inst getGroup] != "NULL" || [[$inst getMaster] isBlock] ||
           ![string match "*BUF*" [[$inst getMaster] getName]] } {
        continue
      }
      # The buffer's other side: its output for an input port, its input
      # for an output port
      set groups {}
      set served 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net == "NULL" || $net == $port_net || [$net getSigType] != "SIGNAL" } {
          continue
        }
        foreach other [$net getITerms] {
          if { [$other getInst] == $inst } {
            continue
          }
          lappend groups [[$other getInst] getGroup]
          incr served
        }
      }
      set groups [lsort -unique $groups]
      if { $served == 0 || [llength $groups] != 1 || [lindex $groups 0] == "NULL" } {
        continue
      }
      set listed 0
      foreach pattern $::env(PORT_BUFFER_REGIONS) {
        if { [string match $pattern [[lindex $groups 0] getName]] } {
          set listed 1
        }
      }
      if { !$listed } {
        continue
      }
      [lindex $groups 0] addInst $inst
      incr joined
    }
  }
  utl::info FLW 1162 "$joined port buffers joined the region of the cells that they serve"
}

if { [info exists ::env(PORT_BUFFER_REGIONS)] && $::env(PORT_BUFFER_REGIONS) ne "" &&
     [info commands ::global_placement_free] == "" } {
  rename ::global_placement ::global_placement_free
  proc ::global_placement { args } {
    ::port_buffers_join_regions
    ::global_placement_free {*}$args
  }
}
