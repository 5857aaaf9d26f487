# ============================================================================
# boundary.tcl : worst port slacks of each interface, one mode and corner
# ============================================================================
source $::env(BOUNDARY_SETUP)
set_thread_count $::env(BOUNDARY_THREADS)
set mode   $::env(BOUNDARY_MODE)
set corner $::env(BOUNDARY_CORNER)

# ============================================================================
# Libraries, layout and constraints, as sign-off reads them
# ============================================================================
suppress_message STA 1212
foreach lib [concat $::setup(libs,$::env(BOUNDARY_ROLE)) $::setup(macro_libs)] {
  set copy $::env(BOUNDARY_LIBERTY)[file normalize $lib]
  if {[file isfile $copy]} {
    read_liberty $copy
  } else {
    read_liberty $lib
  }
}
read_lef $::setup(tech_lef)
foreach lef [concat $::setup(cell_lefs) $::setup(macro_lefs)] {
  read_lef $lef
}
read_def $::env(BOUNDARY_LAYOUT)
read_spef $::env(BOUNDARY_SPEF)

set ::env(SIGNOFF_MODE)   $mode
set ::env(SIGNOFF_CORNER) $corner
set ::clock_tree_built 1
read_sdc constraints/tomcod_csi.$mode.sdc
set_propagated_clock [all_clocks]
read_spef $::env(BOUNDARY_SPEF)
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set_cmd_units -time ps

# ============================================================================
# Interfaces
# ============================================================================
set interfaces {
  channel {ch_valid ch_data* ch_last}                          {ch_ready}
  report  {rpt_ready}                                          {rpt_valid rpt_data*}
  axi     {s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb*
           s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready}
          {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid
           s_axi_rdata* s_axi_rresp*}
  irq     {}                                                   {irq}
  test    {scan_en scan_in*}                                   {scan_out*}
  core_rst_n {core_rst_n}                                      {}
  reg_rst_n  {reg_rst_n}                                       {}
}

proc worst {direction ports delay} {
  set paths [find_timing_paths -$direction [get_ports $ports] -path_delay $delay -group_path_count 1 \
               -sort_by_slack]
  set slack ""
  foreach path $paths {
    set value [get_property $path slack]
    if {$slack eq "" || $value < $slack} {
      set slack $value
    }
  }
  return [expr {$slack eq "" ? "-" : [format %.1f $slack]}]
}

set out [open $::env(BOUNDARY_TSV) w]
puts $out "interface\tmode\tcorner\tinput_setup\tinput_hold\toutput_setup\toutput_hold"
foreach {name inputs outputs} $interfaces {
  set row [list $name $mode $corner]
  foreach ports [list $inputs $outputs] direction {from to} {
    foreach delay {max min} {
      lappend row [expr {$ports eq "" ? "-" : [worst $direction $ports $delay]}]
    }
  }
  puts $out [join $row \t]
}
close $out
puts "boundary: $mode $corner written to $::env(BOUNDARY_TSV)"
