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
set place_density 0.60
global_placement -timing_driven -density $place_density

# Reset synchronizers
# Both stages move beside their reset port at the southwest corner. The
# placer would pull them to the middle, because their output fans out over
# the whole die. The legalizer finds them free sites there.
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

set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach first [$block getInsts] {
  if {![string match *sync_stage1* [$first getName]]} {
    continue
  }
  set port [reset_port $first]
  set second [$block findInst [string map {sync_stage1 sync_stage2} [$first getName]]]
  if {$port eq "" || $second eq "NULL"} {
    error "place: synchronizer [$first getName] has no reset port or second stage"
  }
  set port_box [$port getBBox]
  set x [$port_box xMin]
  set y [[$block getCoreArea] yMin]
  $first  setLocation $x [expr {$y + $row_height}]
  $second setLocation $x [expr {$y + 2 * $row_height}]
  puts "place: [$first getName] and its second stage beside [$port getName]"
}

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
