# ============================================================================
# stage.tcl : one layout stage from its input to a database
# ============================================================================
source $::env(FLOW_SETUP)
source [file join [file dirname [info script]] flow.tcl]

set ::flow(top)     $::env(FLOW_TOP)
set ::flow(stage)   $::env(FLOW_STAGE)
set ::flow(out)     $::env(FLOW_OUT)
set ::flow(input)   $::env(FLOW_INPUT)
set ::flow(sdc)     $::env(FLOW_SDC)
set ::flow(shift_sdc) [expr {[info exists ::env(FLOW_SHIFT_SDC)] ? $::env(FLOW_SHIFT_SDC) : ""}]
set ::flow(threads) $::env(FLOW_THREADS)
set_thread_count $::flow(threads)

# ============================================================================
# Load
# ============================================================================
if {[file extension $::flow(input)] eq ".v"} {
  flow_read_technology
  flow_read_netlist $::flow(input)
} else {
  flow_read_libraries
  read_db $::flow(input)
  flow_set_routing_layers
}
flow_set_technology

# Behind a built tree the port budgets count from the mean clock arrival.
if {[info exists ::env(FLOW_CLOCK_TREE)] && $::env(FLOW_CLOCK_TREE)} {
  set ::clock_tree_built 1
}
flow_read_constraints
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ============================================================================
# Block scripts
# ============================================================================
# Each finds the design loaded, its constraints read and the set-up in
# ::setup, and leaves the saving to this file. ::flow holds top, stage, out
# (the block's build folder), input and threads.
foreach script $::env(FLOW_SCRIPTS) {
  puts "stage $::flow(stage): $script"
  source $script
}

# ============================================================================
# Save
# ============================================================================
flow_set_routing_layers
flow_connect_supplies
flow_save_stage $::flow(stage)
flow_report_stage $::flow(stage)
