# ============================================================================
# load.tcl : routed layout at one corner for the project's checks
# ============================================================================
# Environment: CHECK_SETUP (the set-up's setup.tcl), CHECK_DEF, CHECK_CORNER
# (slow, typical or fast), CHECK_SDC (files, func mode by default) and
# CHECK_SPEF (extracted on first use, read afterwards).

proc check_env {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "check: $name is not set"
  }
  return $default
}

proc check_file {path} {
  if {![file isfile $path]} {
    error "check: missing file $path"
  }
  return $path
}

proc check_result {args} {
  puts "RESULT [join $args]"
}

# ============================================================================
# Design
# ============================================================================
source [check_file [check_env CHECK_SETUP build/setup/setup.tcl]]
set check_corner [check_env CHECK_CORNER slow]
if {![info exists ::setup(libs,$check_corner)]} {
  error "check: the set-up has no Liberty for corner $check_corner"
}
set_thread_count [check_env CHECK_THREADS 4]

read_lef [check_file $::setup(tech_lef)]
foreach lef [concat $::setup(cell_lefs) $::setup(macro_lefs)] {
  read_lef [check_file $lef]
}
foreach lib [concat $::setup(libs,$check_corner) $::setup(macro_libs)] {
  read_liberty [check_file $lib]
}
read_def [check_file [check_env CHECK_DEF]]

# Sign-off's view of the mode: the tree is built and the test enable held
set ::env(SIGNOFF_MODE)   [check_env CHECK_MODE func]
set ::env(SIGNOFF_CORNER) $check_corner
set ::clock_tree_built 1
foreach sdc [check_env CHECK_SDC constraints/tomcod_csi.func.sdc] {
  read_sdc [check_file $sdc]
}
set_propagated_clock [all_clocks]

# ============================================================================
# Parasitics
# ============================================================================
# The kit has one set of extraction rules for every corner, so one SPEF
# serves all of them.
proc check_parasitics {} {
  set spef [check_env CHECK_SPEF]
  set def  [check_env CHECK_DEF]
  if {![file exists $spef] || [file mtime $spef] < [file mtime $def]} {
    file mkdir [file dirname $spef]
    extract_parasitics -ext_model_file [check_file $::setup(extraction_rules)]
    write_spef $spef.part
    file rename -force $spef.part $spef
  }
  read_spef $spef
  report_parasitic_annotation
}
