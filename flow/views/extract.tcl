# ============================================================================
# extract.tcl : parasitics of the routed block for hand-off
# ============================================================================
source [file join [file dirname [info script]] load.tcl]

# Via resistances
# The technology LEF has none, so the cuts would extract as shorts. The
# platform's values are the ones that sign-off extracts with.
source [file join $::setup(platform) setRC.tcl]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[regexp {^V[1-7]$} [$layer getName]] && [$layer getResistance] <= 0} {
    error "extract: no resistance on cut layer [$layer getName]"
  }
}

# Extraction
# The kit has one set of rules, so one extraction serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::setup(extraction_rules)
write_spef $::env(VIEW_SPEF).part
view_commit $::env(VIEW_SPEF)
