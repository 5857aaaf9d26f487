# ============================================================================
# crossing_pairs.tcl : clock skew of every core_clk and reg_clk crossing
# ============================================================================
# Loads the routed layout as the own clock-tree check does and prints one
# line per register path between the two clocks, with both arrivals, then
# the range of the pairs that start at a scan lockup latch and of the rest.
source signoff/checks/load.tcl
check_parasitics

# ============================================================================
# Arrivals
# ============================================================================
foreach clock {core_clk reg_clk} {
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      error "crossing_pairs: no arrival at [get_full_name $pin]"
    }
    set arrival_of([get_full_name $pin]) $arrival
  }
}

# ============================================================================
# Pairs
# ============================================================================
array set count {lockup 0 functional 0}
foreach {launch capture} {core_clk reg_clk reg_clk core_clk} {
  foreach path_end [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
                      -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set start [get_property $path_end startpoint]
    if {[get_property $start is_port]} {
      continue
    }
    set launch_pin [get_pins -of_objects [get_cells -of_objects $start] -filter "is_register_clock"]
    set launch_name  [get_full_name [lindex $launch_pin 0]]
    set capture_name [get_full_name [get_property $path_end endpoint_clock_pin]]
    if {![info exists arrival_of($launch_name)] || ![info exists arrival_of($capture_name)]} {
      error "crossing_pairs: crossing $launch_name to $capture_name has a pin off both trees"
    }
    set skew [expr {$arrival_of($launch_name) - $arrival_of($capture_name)}]
    set kind [expr {[string match scan_lockup_* $launch_name] || [string match scan_lockup_* $capture_name] \
                      ? "lockup" : "functional"}]
    puts [format "pair %s %s %.1f %s %.1f %s %.1f" $check_corner $kind $skew \
            $launch_name $arrival_of($launch_name) $capture_name $arrival_of($capture_name)]
    if {$count($kind) == 0} {
      set low($kind) $skew
      set high($kind) $skew
    }
    incr count($kind)
    set low($kind)  [expr {min($low($kind), $skew)}]
    set high($kind) [expr {max($high($kind), $skew)}]
  }
}

foreach kind {lockup functional} {
  if {$count($kind) == 0} {
    error "crossing_pairs: no $kind crossing at $check_corner"
  }
  puts [format "crossing_pairs: %s, %d %s pairs, skew %.1f to %.1f ps" \
          $check_corner $count($kind) $kind $low($kind) $high($kind)]
}
