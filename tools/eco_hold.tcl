# ============================================================================
# eco_hold.tcl : hold repair of the ECO stage (laypnr)
# ============================================================================
# Sourced ahead of flow/tomcod_csi/eco.tcl (ECO_TCL). The repair takes on
# the endpoints under target alone and aims them reserve past it
# (-hold_beyond). laypnr's hold repair also pads endpoints that already
# meet its margin unless -hold_missed_only is given; padding = 1 leaves
# that padding on, as the tool's default.
proc eco_repair_hold {target reserve padding} {
  set options [list -hold_margin $target -hold_beyond $reserve]
  if {!$padding} {
    lappend options -hold_missed_only
  }
  repair_timing -hold {*}$options
}
