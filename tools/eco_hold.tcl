# ============================================================================
# eco_hold.tcl : hold repair of the ECO stage (laypnr)
# ============================================================================
# Sourced ahead of flow/tomcod_csi/eco.tcl (ECO_TCL). laypnr's hold repair
# pads endpoints that already meet its margin unless -hold_missed_only is
# given; padding = 1 leaves that padding on, as the tool's default.
proc eco_repair_hold {margin padding} {
  if {$padding} {
    repair_timing -hold -hold_margin $margin
  } else {
    repair_timing -hold -hold_margin $margin -hold_missed_only
  }
}
