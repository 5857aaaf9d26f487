# ============================================================================
# constraints.tcl : one mode's constraints as read on the routed block
# ============================================================================
source [file join [file dirname [info script]] load.tcl]
view_read_constraints

# Port budgets are written with the reference register that the mean clock
# arrival picked on this layout, so they hold against the netlist.
write_sdc -digits 4 $::env(VIEW_OUT).part
view_commit $::env(VIEW_OUT)
