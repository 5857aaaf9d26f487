# ============================================================================
# clock.tcl : clock trees, macro clock pins and post-tree repair
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set reports_dir [file join $::flow(out) reports]
file mkdir $reports_dir

# Mean late arrival over the register clock pins of one clock
proc mean_register_arrival {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      continue
    }
    set total [expr {$total + $arrival}]
    incr count
  }
  if {$count == 0} {
    error "clock: no timed register clock pin on $clock"
  }
  return [expr {$total / $count}]
}

# ============================================================================
# Macro clock pins off the tree
# ============================================================================
# A fakeram clock pin loads as much as about 50 flops. It is taken off the
# net before the tree is built, so that the builder neither balances the
# macros on a tree of their own nor hangs them on a leaf. A macro behind its
# wrapper's own clock gate stays: the builder sizes the gate for the macro
# pin and balances the gate with the time behind it, so that the macro pin
# lands at the tree's latency. Taking gate and buffer off together and
# hanging them from the climbed net put the macros on nets two levels above
# the leaves, whose wires slowed every branch below (latest pin 349 to 358
# ps on the 4.0 trials, against 323 ps with the builder).
proc wrapper_gate {net} {
  set gate ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    } elseif {[$iterm isOutputSignal]} {
      set lib_cell [lindex [get_lib_cells */[[[$iterm getInst] getMaster] getName]] 0]
      if {$lib_cell ne "" && [get_property $lib_cell is_clock_gate]} {
        set gate [$iterm getInst]
      }
    }
  }
  return [expr {$loads == 1 ? $gate : ""}]
}

set macro_clocks {}
set gated_macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_register_clock"] {
    set iterm [$block findITerm [get_full_name $pin]]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[wrapper_gate $net] ne ""} {
      lappend gated_macros [get_full_name $pin]
      continue
    }
    lappend macro_clocks [list $inst $iterm $net]
    $iterm disconnect
  }
}
puts "clock: [llength $macro_clocks] macro clock pins taken off the tree, [llength $gated_macros] behind their gates"
if {[llength $macro_clocks] + [llength $gated_macros] == 0} {
  error "clock: no macro clock pin found"
}

# ============================================================================
# Tree
# ============================================================================
# Tree wires are estimated with the clock nets' fitted values (set_wire_rc
# -clock in the set-up) and routed under the wide-spacing rule below. The
# builder's own rule is left off, because repair after the tree can stop on it.
set clock_ndr clock_wide
create_ndr -name $clock_ndr -spacing {M5:M7 *2} -width *1

# The skew bound holds a reserve for routing and extraction below the
# specification's 80 ps.
set tree_max_skew 50
clock_tree_synthesis \
  -root_buf     $::setup(clock_root) \
  -buf_list     $::setup(clock_buffers) \
  -max_skew     $tree_max_skew \
  -apply_ndr    none
assign_ndr -ndr $clock_ndr -all_clocks

set_propagated_clock [all_clocks]
estimate_parasitics -placement

set core_mean [mean_register_arrival core_clk]
set reg_mean  [mean_register_arrival reg_clk]
puts [format "clock: tree built, mean arrival core_clk %.1f ps, reg_clk %.1f ps" $core_mean $reg_mean]

# ============================================================================
# Register clock delay
# ============================================================================
# The reg_clk tree is delayed at its root so that both trees arrive together
# at the registers of the crossings between them once routed. The delay is
# aimed at those registers, with reg_clk's arrivals taken later by the lead,
# its drift against core_clk from this stage to the routed layout. Whole
# buffers come first, then a choice of buffer sizes gives steps of a few ps.
proc crossing_pairs {} {
  set pairs {}
  foreach {launch capture} {core_clk reg_clk reg_clk core_clk} {
    foreach path_end [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
                        -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set start [get_property $path_end startpoint]
      if {[get_property $start is_port]} {
        continue
      }
      set launch_pin [lindex [get_pins -of_objects [get_cells -of_objects $start] -filter "is_register_clock"] 0]
      lappend pairs [list $launch $launch_pin [get_property $path_end endpoint_clock_pin]]
    }
  }
  return $pairs
}

# Worst launch less capture arrival over the crossings, in ps
proc crossing_skew {pairs lead} {
  set worst 0.0
  foreach pair $pairs {
    lassign $pair launch launch_pin capture_pin
    set skew [expr {[get_property $launch_pin arrival_max_rise] - [get_property $capture_pin arrival_max_rise]}]
    set skew [expr {$launch eq "reg_clk" ? $skew + $lead : $skew - $lead}]
    if {abs($skew) > abs($worst)} {
      set worst $skew
    }
  }
  return $worst
}

# Delay that centres the crossings, from the worst skew of each direction
proc crossing_delay {pairs lead} {
  set early -1e30
  set late  -1e30
  foreach pair $pairs {
    lassign $pair launch launch_pin capture_pin
    set skew [expr {[get_property $launch_pin arrival_max_rise] - [get_property $capture_pin arrival_max_rise]}]
    if {$launch eq "reg_clk"} {
      set skew [expr {$skew + $lead}]
      set early [expr {max($early, -$skew)}]
      set late  [expr {max($late, $skew)}]
    } else {
      set skew [expr {$skew - $lead}]
      set early [expr {max($early, $skew)}]
      set late  [expr {max($late, -$skew)}]
    }
  }
  return [expr {($early - $late) / 2.0}]
}

set crossings [crossing_pairs]
if {[llength $crossings] == 0} {
  error "clock: no register path between core_clk and reg_clk"
}
set reg_lead $::setup(reg_clk_lead)
set delay_target [crossing_delay $crossings $reg_lead]
puts [format "clock: %d crossings, worst skew %.1f ps with a reg_clk lead of %.1f ps, delay wanted %.1f ps" \
  [llength $crossings] [crossing_skew $crossings $reg_lead] $reg_lead $delay_target]

set reg_port      [get_ports reg_clk]
set reg_root_net  [get_nets -of_objects $reg_port]
set reg_port_term [$block findBTerm reg_clk]
set reg_port_box  [$reg_port_term getBBox]
set delay_x [expr {max([$reg_port_box xMin] / double($dbu), 3.0)}]
set delay_y [expr {max([$reg_port_box yMin] / double($dbu), 3.0)}]
set delay_cell    [lindex $::setup(clock_buffers) 0]
set delay_step    16.0
set delay_added   0.0
set delay_buffers {}
set reference_mean [mean_register_arrival reg_clk]
while {$delay_target - $delay_added > $delay_step / 2.0 && [llength $delay_buffers] < 16} {
  set before [get_full_name $reg_root_net]
  insert_buffer -buffer_cell $delay_cell -net $before \
    -location [list $delay_x $delay_y] -buffer_name reg_clk_delay -net_name reg_clk_delayed
  foreach iterm [[$block findNet $before] getITerms] {
    set inst [$iterm getInst]
    if {[string match reg_clk_delay* [$inst getName]] && [lsearch -exact $delay_buffers $inst] < 0} {
      lappend delay_buffers $inst
    }
  }
  estimate_parasitics -placement
  set previous $delay_added
  set delay_added [expr {[mean_register_arrival reg_clk] - $reference_mean}]
  set delay_step [expr {max($delay_added - $previous, 1.0)}]
}

# Sizes of each delay buffer, kept where the worst crossing skew falls
set size_choices {}
foreach name [concat {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L} $::setup(clock_buffers)] {
  set master [[ord::get_db] findMaster $name]
  if {$master ne "NULL" && [lsearch -exact $size_choices $master] < 0} {
    lappend size_choices $master
  }
}
set best_skew [crossing_skew $crossings $reg_lead]
foreach inst $delay_buffers {
  set best_master [$inst getMaster]
  foreach master $size_choices {
    if {$master eq [$inst getMaster]} {
      continue
    }
    set kept [$inst getMaster]
    $inst swapMaster $master
    estimate_parasitics -placement
    set skew [crossing_skew $crossings $reg_lead]
    if {abs($skew) < abs($best_skew) - 0.05} {
      set best_skew $skew
      set best_master $master
    } else {
      $inst swapMaster $kept
    }
  }
  if {$best_master ne [$inst getMaster]} {
    $inst swapMaster $best_master
  }
}
estimate_parasitics -placement
set sizes {}
foreach inst $delay_buffers {
  lappend sizes [[$inst getMaster] getName]
}
puts [format "clock: %d delay buffers on reg_clk (%s), %.1f ps added, worst crossing skew %.1f ps here and %.1f ps with the lead" \
  [llength $delay_buffers] [join $sizes " "] [expr {[mean_register_arrival reg_clk] - $reference_mean}] \
  [crossing_skew $crossings 0.0] $best_skew]

# ============================================================================
# Macro clock buffers
# ============================================================================
# Each macro clock pin gets a buffer of its own, driven from the net that
# feeds the leaf buffer nearest to it, so that the macro is clocked at about
# the time of the flops around it without loading their leaf.
# Buffers and inverters make the tree; clock gates start branches of their
# own, which a macro must never hang on, since they stop.
proc cell_kind {inst} {
  set master [[$inst getMaster] getName]
  if {![info exists ::clock_cell_kind($master)]} {
    set lib_cell [lindex [get_lib_cells */$master] 0]
    if {$lib_cell eq ""} {
      set ::clock_cell_kind($master) sink
    } elseif {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
      set ::clock_cell_kind($master) tree
    } elseif {[get_property $lib_cell is_clock_gate]} {
      set ::clock_cell_kind($master) gate
    } else {
      set ::clock_cell_kind($master) sink
    }
  }
  return $::clock_cell_kind($master)
}

proc is_tree_cell {inst} {
  return [expr {[cell_kind $inst] eq "tree"}]
}

# Inputs of the leaf buffers below a net, through tree buffers only
proc leaf_inputs {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![is_tree_cell $inst]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
          continue
        }
        set child [$output getNet]
        set is_leaf 0
        foreach load [$child getITerms] {
          if {[$load isInputSignal] && [cell_kind [$load getInst]] eq "sink"} {
            set is_leaf 1
          }
        }
        if {$is_leaf} {
          lappend leaves $iterm
        }
        lappend pending $child
      }
    }
  }
  return $leaves
}

# Net one level up the tree, or none at the root or at a clock gate
proc parent_net {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] || ![is_tree_cell $inst]} {
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        return [$input getNet]
      }
    }
  }
  return ""
}

# The buffer starts from the net above the nearest leaf buffer, and moves up
# the tree while that brings the macro nearer the mean register arrival.
set macro_buffer_cell [lindex $::setup(clock_buffers) 0]
foreach entry $macro_clocks {
  lassign $entry inst iterm net
  lassign [$iterm getAvgXY] found pin_x pin_y
  set nearest ""
  set nearest_distance 1e30
  foreach leaf_input [leaf_inputs $net] {
    set leaf_box [[$leaf_input getInst] getBBox]
    set distance [expr {abs([$leaf_box xMin] - $pin_x) + abs([$leaf_box yMin] - $pin_y)}]
    if {$distance < $nearest_distance} {
      set nearest $leaf_input
      set nearest_distance $distance
    }
  }
  set source [expr {$nearest eq "" ? $net : [$nearest getNet]}]
  $iterm connect $source

  # Outside the macro, beside the pin
  set macro_box [$inst getBBox]
  if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
    set buffer_x [expr {[$macro_box xMin] / double($dbu) - 2.0}]
  } else {
    set buffer_x [expr {[$macro_box xMax] / double($dbu) + 2.0}]
  }
  set macro_pin [$inst getName]/[[$iterm getMTerm] getName]
  insert_buffer -buffer_cell $macro_buffer_cell -load_pins [list $macro_pin] \
    -location [list $buffer_x [expr {$pin_y / double($dbu)}]] \
    -buffer_name [$inst getName]_clock_buffer -net_name [$inst getName]_clock
  set buffer_input ""
  foreach driver [[$iterm getNet] getITerms] {
    if {[$driver isOutputSignal]} {
      foreach input [[$driver getInst] getITerms] {
        if {[$input isInputSignal]} {
          set buffer_input $input
        }
      }
    }
  }
  if {$buffer_input eq ""} {
    error "clock: no clock buffer found before $macro_pin"
  }

  estimate_parasitics -placement
  set best_net   $source
  set best_error [expr {abs([get_property [get_pins $macro_pin] arrival_max_rise] - $core_mean)}]
  set candidate_net [parent_net $source]
  while {$candidate_net ne ""} {
    $buffer_input disconnect
    $buffer_input connect $candidate_net
    estimate_parasitics -placement
    set error [expr {abs([get_property [get_pins $macro_pin] arrival_max_rise] - $core_mean)}]
    if {$error >= $best_error} {
      break
    }
    set best_net   $candidate_net
    set best_error $error
    set candidate_net [parent_net $candidate_net]
  }
  $buffer_input disconnect
  $buffer_input connect $best_net

  # Size of the buffer, kept where the pin comes nearest the mean arrival.
  # A whole level of the tree is some 30 ps, and the pins of release 2.0
  # stayed up to 25 ps late with the smallest buffer alone.
  set buffer [$buffer_input getInst]
  estimate_parasitics -placement
  set best_master [$buffer getMaster]
  set best_error [expr {abs([get_property [get_pins $macro_pin] arrival_max_rise] - $core_mean)}]
  foreach master $size_choices {
    if {$master eq [$buffer getMaster]} {
      continue
    }
    set kept [$buffer getMaster]
    $buffer swapMaster $master
    estimate_parasitics -placement
    set error [expr {abs([get_property [get_pins $macro_pin] arrival_max_rise] - $core_mean)}]
    if {$error < $best_error - 0.05} {
      set best_error $error
      set best_master $master
    } else {
      $buffer swapMaster $kept
    }
  }
  if {$best_master ne [$buffer getMaster]} {
    $buffer swapMaster $best_master
  }
  estimate_parasitics -placement
  set arrival [get_property [get_pins $macro_pin] arrival_max_rise]
  puts [format "clock: %s clocked from %s by %s, %+.1f ps from the mean arrival" \
    [$inst getName] [$best_net getName] [$best_master getName] [expr {$arrival - $core_mean}]]
}
foreach macro_pin $gated_macros {
  set arrival [get_property [get_pins $macro_pin] arrival_max_rise]
  set driver "none"
  foreach iterm [[[$block findITerm $macro_pin] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver "[[$iterm getInst] getName] ([[[$iterm getInst] getMaster] getName])"
    }
  }
  puts [format "clock: %s driven by %s, %+.1f ps from the mean arrival" $macro_pin $driver \
    [expr {$arrival - $core_mean}]]
}
estimate_parasitics -placement
assign_ndr -ndr $clock_ndr -all_clocks
detailed_placement

# ============================================================================
# Insertion bound
# ============================================================================
# The specification allows 350 ps at SS and the flow keeps 20 ps of it for an
# ECO, so the routed insertion must stay under 330 ps. The latest core_clk
# pin, macros included, came out 9.1 to 13.1 ps earlier routed than in this
# estimate (release 2.0, release 3.0 trials A and B), so the estimate is held
# to 335 ps and the stage stops above it.
set insertion_bound 335.0
estimate_parasitics -placement
set latest -1e30
foreach pin [all_registers -clock core_clk -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {[string is double -strict $arrival] && abs($arrival) < 1e6 && $arrival > $latest} {
    set latest $arrival
    set latest_pin [get_full_name $pin]
  }
}
puts [format "clock: latest core_clk pin %s at %.1f ps (bound %.1f ps)" $latest_pin $latest $insertion_bound]
if {$latest > $insertion_bound} {
  error [format "clock: core_clk reaches %s at %.1f ps, over the bound of %.1f ps" $latest_pin $latest $insertion_bound]
}

# ============================================================================
# Constraints after the tree
# ============================================================================
# Port budgets count from the mean clock arrival once the tree stands, so
# the constraints are read again with the tree flagged.
set ::clock_tree_built 1
flow_read_constraints
set_propagated_clock [all_clocks]
flow_read_shift_mode
estimate_parasitics -placement
flow_report_scenes "clock: before repair"

report_clock_latency > $reports_dir/4_cts_latency.rpt
report_clock_skew    > $reports_dir/4_cts_skew.rpt
report_worst_slack -max
report_worst_slack -min

# ============================================================================
# Repair at both corners
# ============================================================================
# Both corners of both modes are loaded, so setup is repaired at SS and
# hold at SS and FF in func and shift in one pass each.
flow_repair {*}$::setup(margin,cts)
detailed_placement
check_placement
estimate_parasitics -placement
flow_report_scenes "clock: after repair"

estimate_parasitics -placement
report_clock_skew > $reports_dir/4_cts_skew_repaired.rpt
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
