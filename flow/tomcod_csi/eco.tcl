# ============================================================================
# eco.tcl : timing ECO on the routed and filled database
# ============================================================================
# Sourced on 6_final.odb. The result is filled and streamed by finish.tcl
# under this stage's name.

set block [ord::get_db_block]
set reports_dir [file join $::flow(out) reports]
file mkdir $reports_dir

# The flow reads the constraints with the tree flagged (FLOW_CLOCK_TREE).
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
  error "[file tail [info script]]: the constraints were read without the clock tree flagged"
}

# ============================================================================
# Parasitics
# ============================================================================
# The sign-off run's own SPEF (SS and FF) is read for each corner when it
# is newer than this database, so that the repair sees the violations that
# sign-off reported. Otherwise the routed design is extracted with the
# kit's rules.
set spef_dir [expr {[info exists ::env(ECO_SPEF_DIR)] ? $::env(ECO_SPEF_DIR) :
                    "build/signoff/$::flow(top)/parasitics"}]
set spef_read {}
foreach {corner name} {slow SS fast FF} {
  set spef [file join $spef_dir $name.spef]
  if {[file exists $spef] && [file mtime $spef] > [file mtime $::flow(input)]} {
    read_spef -corner $corner $spef
    lappend spef_read $corner $spef
  }
}
if {[llength $spef_read] == 4} {
  puts "eco: sign-off parasitics $spef_read"
} else {
  puts "eco: no current sign-off SPEF of both corners in $spef_dir, extracting with the kit's rules"
  extract_parasitics -ext_model_file $::setup(extraction_rules)
  write_spef [file join $::flow(out) $::flow(stage).spef]
  read_spef  [file join $::flow(out) $::flow(stage).spef]
}
report_tns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ============================================================================
# Repair
# ============================================================================
# Cells that the repair leaves alone are locked while the new and resized
# ones are legalized, so that the routing around them survives.
remove_fillers
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental
flow_repair {*}$::setup(margin,drt)

set locked {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters_before $name] &&
      [dict get $masters_before $name] eq [[$inst getMaster] getName] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } elseif {![dict exists $masters_before $name] ||
            [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    incr changed
  }
}
puts "eco: $changed cells new or resized"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental

# ============================================================================
# Incremental route
# ============================================================================
lassign [split $::setup(layers,signal) -] bottom_layer top_layer
detailed_route \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer    $top_layer \
  -output_drc           [file join $reports_dir $::flow(stage)_drc.rpt] \
  -verbose              1

# Fill, views and GDS as for the final stage
source [file join [file dirname [info script]] finish.tcl]
