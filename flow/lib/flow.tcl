# ============================================================================
# flow.tcl : shared procedures of the layout stages
# ============================================================================

# ============================================================================
# Technology
# ============================================================================
proc flow_read_technology {} {
  read_lef $::setup(tech_lef)
  foreach lef [concat $::setup(cell_lefs) $::setup(macro_lefs)] {
    read_lef $lef
  }
  flow_read_libraries
}

# Slow and fast corners from the start, so that every stage repairs both.
proc flow_read_libraries {} {
  define_corners slow fast
  foreach corner {slow fast} {
    foreach lib [concat $::setup(libs,$corner) $::setup(macro_libs)] {
      read_liberty -corner $corner $lib
    }
  }
}

# Delay cells serve hold repair alone. Taken as buffers by the timing-driven
# placer and by setup repair they became weak drivers of long wires, where the
# wire estimate misses most.
proc flow_set_technology {} {
  source $::setup(layer_rc)
  set_dont_use $::setup(dont_use)
  set_dont_use $::setup(delay_cells)
}

# Electrical and setup repair on LVT and RVT, then SLVT swaps on what still
# misses, then hold repair last, so that no swap goes without a hold check.
proc flow_repair {setup_margin {hold_margin ""}} {
  repair_design -slew_margin $::setup(slew_margin)
  repair_timing -setup -setup_margin $setup_margin
  flow_repair_slvt $setup_margin
  if {$hold_margin ne ""} {
    unset_dont_use $::setup(delay_cells)
    repair_timing -hold -hold_margin $hold_margin
    set_dont_use $::setup(delay_cells)
  }
}

# SLVT swaps on the endpoints that miss the setup margin after LVT and RVT
# repair, one threshold-swap pass with SLVT freed; the stage stops when the
# SLVT cells pass the set-up's cap.
proc flow_repair_slvt {setup_margin} {
  set worst [sta::worst_slack -max]
  if {$worst >= $setup_margin} {
    puts [format "slvt: worst setup %.1f ps meets the margin of %s ps, no swap" $worst $setup_margin]
  } else {
    unset_dont_use $::setup(slvt_cells)
    repair_timing -setup -setup_margin $setup_margin -sequence vt_swap
    set_dont_use $::setup(slvt_cells)
  }
  lassign [flow_slvt_count] slvt cells
  set share [expr {100.0 * $slvt / max($cells, 1)}]
  puts [format "slvt: %d SLVT of %d instances (%.2f%%, cap %s%%), worst setup %.1f ps" \
    $slvt $cells $share $::setup(slvt_cap_pct) [sta::worst_slack -max]]
  if {$share > $::setup(slvt_cap_pct)} {
    error [format "slvt: %.2f%% SLVT is over the cap of %s%%" $share $::setup(slvt_cap_pct)]
  }
}

# SLVT and all placed instances, taps, fill, decap and macros aside
proc flow_slvt_count {} {
  set slvt 0
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL $name]} {
      incr slvt
    }
  }
  return [list $slvt $cells]
}

# Needs the tracks of the floorplan.
proc flow_set_routing_layers {} {
  set_routing_layers -signal $::setup(layers,signal) -clock $::setup(layers,clock)
}

# ============================================================================
# Design
# ============================================================================
proc flow_read_netlist {netlist} {
  read_verilog $netlist
  link_design $::flow(top)
}

proc flow_read_constraints {} {
  set_mode func
  foreach sdc $::flow(sdc) {
    read_sdc $sdc
  }
}

# Mode shift beside func, with scenes at SS and FF, for the stages that
# repair hold. scan_en is held at 1 as in sign-off's shift mode, and the
# scenes come before the constraints, whose port budgets time the tree.
proc flow_read_shift_mode {} {
  set_mode shift
  foreach {scene corner} {shift_slow slow shift_fast fast} {
    define_scene $scene -mode shift -liberty [concat $::setup(libs,$corner) $::setup(macro_libs)]
  }
  set_case_analysis 1 [get_ports scan_en]
  read_sdc $::flow(shift_sdc)
  set_propagated_clock [all_clocks]
  set_mode func
}

# Worst slacks of every scene, in ps
proc flow_report_scenes {label} {
  foreach scene {slow fast shift_slow shift_fast} {
    if {[catch {sta::worst_slack -max -scene $scene} setup]} {
      continue
    }
    set hold [sta::worst_slack -min -scene $scene]
    puts [format "%s: scene %-10s setup %8.1f ps, hold %7.1f ps" $label $scene $setup $hold]
  }
}

proc flow_connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}

# ============================================================================
# Results
# ============================================================================
proc flow_save_stage {name} {
  set base [file join $::flow(out) $name]
  write_db     $base.odb
  write_def    $base.def
  write_verilog $base.v
}

proc flow_report_stage {name} {
  set report [file join $::flow(out) reports $name.rpt]
  file mkdir [file dirname $report]
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $report
  report_tns      >> $report
  report_wns      >> $report
  report_worst_slack -max >> $report
  report_worst_slack -min >> $report
  report_design_area >> $report
}
