# ============================================================================
# load.tcl : routed block for the hand-off views
# ============================================================================
source $::env(VIEW_SETUP)
set_thread_count $::env(VIEW_THREADS)

read_lef $::setup(tech_lef)
foreach lef [concat $::setup(cell_lefs) $::setup(macro_lefs)] {
  read_lef $lef
}

# One corner a session, because with several loaded the fast views take
# the slow corner's clock-to-output. Sign-off names the corners SS, TT, FF.
if {[info exists ::env(VIEW_CORNER)]} {
  set view_libraries [dict create SS slow TT typical FF fast]
  if {![dict exists $view_libraries $::env(VIEW_CORNER)]} {
    error "load: unknown corner $::env(VIEW_CORNER)"
  }
  foreach lib [concat $::setup(libs,[dict get $view_libraries $::env(VIEW_CORNER)]) $::setup(macro_libs)] {
    read_liberty $lib
  }
}
read_def $::env(VIEW_DEF)

# Sign-off's view of a mode: parasitics first, then the constraints behind
# the built tree with the test enable held.
proc view_read_constraints {} {
  read_spef $::env(VIEW_SPEF)
  set ::env(SIGNOFF_MODE)   $::env(VIEW_MODE)
  set ::env(SIGNOFF_CORNER) $::env(VIEW_CORNER)
  set ::clock_tree_built 1
  foreach sdc $::env(VIEW_SDC) {
    read_sdc $sdc
  }
  set_propagated_clock [all_clocks]
}

# Writes beside the target and renames, so that a failed run leaves none.
proc view_commit {path} {
  file rename -force $path.part $path
}
