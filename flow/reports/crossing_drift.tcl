# ============================================================================
# crossing_drift.tcl : clock arrival at the crossing registers, by side
# ============================================================================
# Reads a stage database, times it with the placement estimate
# (DRIFT_SPEF empty) or with an extracted SPEF at SS, and prints the mean
# late clock arrival of the registers on each side of the paths between
# core_clk and reg_clk, and each pin's arrival to DRIFT_OUT.
source $::env(DRIFT_SETUP)
source flow/lib/flow.tcl
set_thread_count $::env(DRIFT_THREADS)

# ============================================================================
# Layout and constraints
# ============================================================================
read_lef $::setup(tech_lef)
foreach lef [concat $::setup(cell_lefs) $::setup(macro_lefs)] {
  read_lef $lef
}
foreach lib [concat $::setup(libs,slow) $::setup(macro_libs)] {
  read_liberty $lib
}
read_db $::env(DRIFT_LAYOUT)
source $::setup(layer_rc)
set ::clock_tree_built 1
read_sdc constraints/tomcod_csi.func.sdc
set_propagated_clock [all_clocks]
if {$::env(DRIFT_SPEF) eq ""} {
  estimate_parasitics -placement
  set source "placement estimate"
} else {
  read_spef $::env(DRIFT_SPEF)
  set source "extracted, [file tail $::env(DRIFT_SPEF)]"
}

# ============================================================================
# Crossing registers
# ============================================================================
set side(core_clk) {}
set side(reg_clk) {}
foreach {launch capture} {core_clk reg_clk reg_clk core_clk} {
  foreach path_end [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
                      -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set start [get_property $path_end startpoint]
    if {[get_property $start is_port]} {
      continue
    }
    set launch_pin [lindex [get_pins -of_objects [get_cells -of_objects $start] -filter "is_register_clock"] 0]
    lappend side($launch) [get_full_name $launch_pin]
    lappend side($capture) [get_full_name [get_property $path_end endpoint_clock_pin]]
  }
}

set output [open $::env(DRIFT_OUT) w]
puts $output "clock\tpin\tarrival_ps"
foreach clock {core_clk reg_clk} {
  set pins [lsort -unique $side($clock)]
  if {[llength $pins] == 0} {
    error "crossing_drift: no crossing register on $clock"
  }
  set total 0.0
  foreach pin $pins {
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      error "crossing_drift: no arrival at $pin"
    }
    puts $output [format "%s\t%s\t%.2f" $clock $pin $arrival]
    set total [expr {$total + $arrival}]
  }
  puts [format "drift: %s side, %d pins, mean %.1f ps (%s)" $clock [llength $pins] \
    [expr {$total / [llength $pins]}] $source]
}
close $output
