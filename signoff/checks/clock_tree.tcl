# ============================================================================
# clock_tree.tcl : insertion delay and skew of each clock at one corner
# ============================================================================
source [file join [file dirname [info script]] load.tcl]
check_parasitics

# ============================================================================
# Clock arrival at every register clock pin
# ============================================================================
# Arrivals are the late ones, with the SDC's derates, at the rising edge
# that clocks every register and macro of the design.
foreach clock {core_clk reg_clk} {
  set pins [all_registers -clock $clock -clock_pins]
  if {[llength $pins] == 0} {
    error "clock_tree: no register clock pin on $clock"
  }
  set latest  -1e30
  set earliest 1e30
  set total 0.0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      error "clock_tree: no arrival at [get_full_name $pin]"
    }
    set arrival_of([get_full_name $pin]) $arrival
    set total [expr {$total + $arrival}]
    if {$arrival > $latest} {
      set latest $arrival
      set latest_pin [get_full_name $pin]
    }
    if {$arrival < $earliest} {
      set earliest $arrival
      set earliest_pin [get_full_name $pin]
    }
  }
  set mean [expr {$total / [llength $pins]}]
  check_result clock $check_corner $clock [llength $pins] \
    [format %.1f $latest] [format %.1f [expr {$latest - $earliest}]] [format %.1f $mean] \
    $latest_pin $earliest_pin
}

# ============================================================================
# Crossings between the core and register clocks
# ============================================================================
# Skew on a crossing is the launch clock arrival less the capture clock
# arrival, both read as above, for every register-to-register path.
set crossings 0
set worst_skew 0.0
set worst_path ""
foreach {launch capture} {core_clk reg_clk reg_clk core_clk} {
  foreach path_end [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
                      -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set start [get_property $path_end startpoint]
    if {[get_property $start is_port]} {
      continue
    }
    set launch_pin [get_pins -of_objects [get_cells -of_objects $start] -filter "is_register_clock"]
    set capture_pin [get_property $path_end endpoint_clock_pin]
    set launch_name  [get_full_name [lindex $launch_pin 0]]
    set capture_name [get_full_name $capture_pin]
    if {![info exists arrival_of($launch_name)] || ![info exists arrival_of($capture_name)]} {
      error "clock_tree: crossing $launch_name to $capture_name has a pin off both trees"
    }
    set skew [expr {$arrival_of($launch_name) - $arrival_of($capture_name)}]
    incr crossings
    if {abs($skew) > abs($worst_skew)} {
      set worst_skew $skew
      set worst_path "$launch_name->$capture_name"
    }
  }
}
check_result crossing $check_corner $crossings [format %.1f $worst_skew] $worst_path
