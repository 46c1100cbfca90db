#==============================================================================
# scan_keep.tcl
# Scan multiplexers kept from timing repair
#==============================================================================

# KEEP_SCAN_MUXES names the stages, place and cts, whose timing repair
# keeps the reset stages' scan multiplexers (empty for releases 1.0 and
# 1.1). The repair after the clock trees rebuilt two of them in flow run C7,
# and the placement repair removed one in flow run C10, and either broke the
# scan check's trace of the chains. The placement stage lets them go again
# after its repair, since the scan order is set anew before the clock trees.
proc ::keep_scan_muxes { stage { keep 1 } } {
  if { ![env_var_exists_and_non_empty KEEP_SCAN_MUXES] || $stage ni $::env(KEEP_SCAN_MUXES) } {
    return
  }
  set kept 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match *_scan_mux [$inst getName]] } {
      $inst setDoNotTouch $keep
      incr kept
    }
  }
  if { $keep } {
    utl::info FLW 1161 "$kept scan multiplexers kept from the $stage repair"
  } else {
    utl::info FLW 1163 "$kept scan multiplexers free again after the $stage repair"
  }
}
