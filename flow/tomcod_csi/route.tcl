# ============================================================================
# route.tcl : global and detailed routing of tomcod_csi
# ============================================================================
# Sourced for the stage 5_1_grt (global route and repair) and for 5_2_route
# (detailed route on the global routes saved with 5_1_grt).

set reports_dir [file join $::flow(out) reports]
file mkdir $reports_dir

# The flow reads the constraints with the tree flagged (FLOW_CLOCK_TREE).
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
  error "[file tail [info script]]: the constraints were read without the clock tree flagged"
}

if {$::flow(stage) eq "5_1_grt"} {

  # ==========================================================================
  # Global route
  # ==========================================================================
  # Signals use M2 to M7 and clocks M5 to M7 (set_routing_layers of the
  # flow). Without -allow_congestion, any overflow left ends the stage.
  set_routing_layers -signal $::setup(layers,signal) -clock $::setup(layers,clock)
  global_route \
    -congestion_iterations  100 \
    -congestion_report_file $reports_dir/5_1_grt_congestion.rpt \
    -verbose

  flow_read_shift_mode
  estimate_parasitics -global_routing
  report_worst_slack -max
  report_worst_slack -min
  flow_report_scenes "route: before repair"

  # ==========================================================================
  # Repair on the global routes
  # ==========================================================================
  # Electrical, setup and SLVT repair, and hold repair last, so that every
  # cell that setup repair sized or swapped gets its hold checked.
  global_route -start_incremental
  flow_repair {*}$::setup(margin,grt)
  detailed_placement
  check_placement
  global_route -end_incremental -congestion_report_file $reports_dir/5_1_grt_congestion_repaired.rpt

  estimate_parasitics -global_routing
  flow_report_scenes "route: after repair"
  report_clock_skew > $reports_dir/5_1_grt_skew.rpt
  report_tns
  report_wns
  report_worst_slack -max
  report_worst_slack -min

} elseif {$::flow(stage) eq "5_2_route"} {

  # ==========================================================================
  # Detailed route
  # ==========================================================================
  # The global routes come with the database of 5_1_grt.
  lassign [split $::setup(layers,signal) -] bottom_layer top_layer
  detailed_route \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer    $top_layer \
    -output_drc           $reports_dir/5_2_route_drc.rpt \
    -verbose              1

  # Timing on wires extracted with the kit's rules
  extract_parasitics -ext_model_file $::setup(extraction_rules)
  write_spef [file join $::flow(out) $::flow(stage).spef]
  read_spef  [file join $::flow(out) $::flow(stage).spef]
  report_clock_skew > $reports_dir/5_2_route_skew.rpt
  report_tns
  report_wns
  report_worst_slack -max
  report_worst_slack -min

} else {
  error "route: stage $::flow(stage) is neither 5_1_grt nor 5_2_route"
}
