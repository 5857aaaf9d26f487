# ============================================================================
# correlate.tcl : port slacks of the flat layout or of its model
# ============================================================================
if {$::env(VIEW_SIDE) eq "flat"} {
  source [file join [file dirname [info script]] load.tcl]
  read_spef $::env(VIEW_SPEF)
} else {
  set_thread_count $::env(VIEW_THREADS)
  read_liberty $::env(VIEW_LIB)
  read_verilog $::env(VIEW_WRAPPER)
  link_design correlation_top
}
read_sdc $::env(VIEW_PORTS_SDC)

# Worst slack through each port
set ports {}
foreach port [all_inputs] {
  lappend ports [list [get_full_name $port] -from]
}
foreach port [all_outputs] {
  lappend ports [list [get_full_name $port] -to]
}
set stream [open $::env(VIEW_RESULTS).part w]
foreach entry [lsort -index 0 $ports] {
  lassign $entry port side
  foreach delay {max min} {
    set ends [find_timing_paths $side [get_ports $port] -path_delay $delay -group_path_count 1]
    set slack [expr {[llength $ends] ? [format %.2f [get_property [lindex $ends 0] slack]] : "none"}]
    puts $stream "$port $delay $slack"
  }
}
close $stream
file rename -force $::env(VIEW_RESULTS).part $::env(VIEW_RESULTS)
