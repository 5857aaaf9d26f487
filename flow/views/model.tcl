# ============================================================================
# model.tcl : Liberty timing model of the routed block
# ============================================================================
source [file join [file dirname [info script]] load.tcl]
view_read_constraints

# Worst paths at this corner
report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5

# The port checks keep the constraints' derates, but the clock-to-output
# arcs are written without them, so the top must derate the block's cell
# by the same 5% to time its outputs as sign-off does.
set name [[ord::get_db_block] getName]
set library ${name}_$::env(VIEW_MODE)_$::env(VIEW_CORNER)
write_timing_model -library_name $library -cell_name $name $::env(VIEW_LIB).part

# Area
# The model gives the area of the cells inside. A hard block takes its
# whole outline at the top, so the die area replaces it.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set area  [format %.3f [expr {[$die dx] * double([$die dy]) / ($dbu * $dbu)}]]
set stream [open $::env(VIEW_LIB).part r]
set text [read $stream]
close $stream
set pattern [format {(cell \("%s"\) \u007b\s*area : )[0-9.]+;} $name]
if {![regsub $pattern $text "\\1$area;" text]} {
  error "model: no area of cell $name in $::env(VIEW_LIB).part"
}
set stream [open $::env(VIEW_LIB).part w]
puts -nonewline $stream $text
close $stream
view_commit $::env(VIEW_LIB)
