# ============================================================================
# place.tcl : placement, scan stitching and timing repair of tomcod_csi
# ============================================================================

# The floorplan database and the SDC are loaded by the flow, with its wire
# values set. Reports go to REPORTS_DIR when the flow gives one.

set reports_dir [expr {[info exists ::env(REPORTS_DIR)] ? $::env(REPORTS_DIR) : "."}]
file mkdir $reports_dir

# Timing-driven global placement
# A density of 0.60, a few points over the utilization, leaves room for the
# repair buffers and the clock tree.
set block [ord::get_db_block]

# Report reset branch
# The kept buffer in front of the rpt_valid gate and the report pop takes
# its input from the top of the core reset tree, beside the synchronizer,
# rather than from a leaf of the tree that synthesis built, so that the gate
# closes early in the cycle in which the reset asserts.
set branch [$block findInst u_report_reset.u_cell]
if {$branch eq "NULL"} {
  error "place: no report reset branch u_report_reset.u_cell"
}
set branch_input [$branch findITerm A]
set reset_root [$branch_input getNet]
for {set depth 0} {$depth < 16} {incr depth} {
  set driver ""
  foreach iterm [$reset_root getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
    break
  }
  set reset_root [[$driver findITerm A] getNet]
}
$branch_input disconnect
$branch_input connect $reset_root
set_dont_touch [get_cells u_report_reset.u_cell]
puts "place: report reset branch driven from [$reset_root getName]"

set place_density 0.60
global_placement -timing_driven -density $place_density

# Reset synchronizers
# The placer would pull them to the middle of their loads, away from their
# ports. The register reset's stages stand beside its port at the southwest
# corner. The core reset's stages stand together at the core's centre, east
# of any macro there, so that the tree and the report branch start near
# their loads; the wire from the port is asynchronous.
proc reset_port {inst} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return $bterm
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2 / $row_height * $row_height}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {$centre_x >= [$box xMin] && $centre_x <= [$box xMax] && $centre_y >= [$box yMin] && $centre_y <= [$box yMax]} {
    set centre_x [expr {[$box xMax] + 2 * $row_height}]
  }
}

foreach first [$block getInsts] {
  if {![string match *sync_stage1* [$first getName]]} {
    continue
  }
  set port [reset_port $first]
  set second [$block findInst [string map {sync_stage1 sync_stage2} [$first getName]]]
  if {$port eq "" || $second eq "NULL"} {
    error "place: synchronizer [$first getName] has no reset port or second stage"
  }
  if {[$port getName] eq "core_rst_n"} {
    set x $centre_x
    set y $centre_y
  } else {
    set x [[$port getBBox] xMin]
    set y [expr {[$core yMin] + $row_height}]
  }
  $first  setLocation $x $y
  $second setLocation $x [expr {$y + $row_height}]
  puts [format "place: %s and its second stage at (%.1f, %.1f) um, port %s" [$first getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$port getName]]
}

# Spare flops of reg_clk
source [file join [file dirname [info script]] spares_reg.tcl]

# Scan chains by location
source [file join [file dirname [info script]] .. scan stitch.tcl]

# Legal sites for the new latches and buffers before the estimates
detailed_placement

# Port buffers
# Every port that switches gets a buffer of its own at the edge, so that the
# outside driver and load see one cell and no inner logic.
buffer_ports -inputs -outputs
detailed_placement

# Electrical and setup repair
# Electrical repair also builds the scan_en buffer tree, which drives every
# scan flop. The set-up's placement margin covers the drift from here to
# sign-off. Hold waits for the clock tree.
estimate_parasitics -placement
flow_repair [lindex $::setup(margin,place) 0]

detailed_placement
optimize_mirroring
check_placement -verbose

# Reports
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -format end > $reports_dir/3_place_endpoints.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports_dir/3_place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/3_place_electrical.rpt

set scan_en_loads [llength [get_pins -of_objects [get_nets -of_objects [get_ports scan_en]] -filter "direction == input"]]
puts "place: scan_en port drives $scan_en_loads pins"
