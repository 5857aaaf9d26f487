# ============================================================================
# metal_timing.tcl : slack of the metal change, one mode and corner
# ============================================================================
# Run once for each mode and corner on the metal stage's database, with the
# parasitics of sign-off's extractor (flow/views/extract.tcl). Setup is
# judged at SS and hold at FF, each against sign-off's bar plus the stage's
# reserve, at every changed pin and over the whole design, since rerouted
# wires also couple into the paths beside them.
source $::env(METAL_SETUP)
set_thread_count $::env(METAL_THREADS)
set mode   $::env(METAL_MODE)
set corner $::env(METAL_CORNER)
set role   [dict get {SS slow FF fast} $corner]
set setup_reserve $::env(METAL_SETUP_RESERVE)
set hold_reserve  $::env(METAL_HOLD_RESERVE)

# ============================================================================
# Libraries, layout and constraints
# ============================================================================
foreach lib [concat $::setup(libs,$role) $::setup(macro_libs)] {
  read_liberty $lib
}
read_db $::env(METAL_LAYOUT)
read_spef $::env(METAL_SPEF)

set ::env(SIGNOFF_MODE)   $mode
set ::env(SIGNOFF_CORNER) $corner
set ::clock_tree_built 1
read_sdc $::env(METAL_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set_cmd_units -time ps

# ============================================================================
# Every endpoint
# ============================================================================
# Worst slack of each endpoint in the check that this corner judges, in the
# form of sign-off's per-endpoint tables, for flow/metal_correlate.py.
set check [dict get {SS setup FF hold} $corner]
set worst [dict create]
foreach path_end [find_timing_paths -path_delay [dict get {setup max hold min} $check] \
                    -group_path_count 10000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set name  [get_full_name [get_property $path_end endpoint]]
  set slack [get_property $path_end slack]
  if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
    dict set worst $name $slack
  }
}
set out [open $::env(METAL_ENDPOINTS) w]
puts $out "mode\tcheck\tendpoint\tslack_ps"
foreach name [lsort [dict keys $worst]] {
  puts $out [format "%s\t%s\t%s\t%.3f" $mode $check $name [dict get $worst $name]]
}
close $out

# ============================================================================
# Changed pins
# ============================================================================
set pins {}
set stream [open $::env(METAL_CHANGE)]
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  if {![regexp {^(\S+)\s+(\S+)\s} $line -> inst_name pin_name]} {
    error "metal timing: unparsed line $line"
  }
  if {$inst_name eq "reroute"} {
    continue
  }
  lappend pins "$inst_name/$pin_name"
}
close $stream

proc slack_ps {pin kind} {
  set value [get_property $pin [expr {$kind eq "setup" ? "slack_max" : "slack_min"}]]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  return [format %.1f $value]
}

set out [open $::env(METAL_RESULTS) w]
puts $out "mode\tcorner\tpin\tsetup_ps\thold_ps"
set failures {}
set timed 0
foreach name [lsort -unique $pins] {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    error "metal timing: no pin $name in the layout"
  }
  set setup_ps [slack_ps $pin setup]
  set hold_ps  [slack_ps $pin hold]
  puts $out "$mode\t$corner\t$name\t$setup_ps\t$hold_ps"
  if {$setup_ps ne "" || $hold_ps ne ""} {
    incr timed
  }
  if {$corner eq "SS" && $setup_ps ne "" && $setup_ps < $setup_reserve} {
    lappend failures "$name setup $setup_ps ps"
  }
  if {$corner eq "FF" && $hold_ps ne "" && $hold_ps < $hold_reserve} {
    lappend failures "$name hold $hold_ps ps"
  }
}

# Worst slack of the mode
set worst_setup [format %.1f [sta::worst_slack -max]]
set worst_hold  [format %.1f [sta::worst_slack -min]]
puts $out "$mode\t$corner\t(design)\t$worst_setup\t$worst_hold"
close $out
if {$corner eq "SS" && $worst_setup < $setup_reserve} {
  lappend failures "design setup $worst_setup ps"
}
if {$corner eq "FF" && $worst_hold < $hold_reserve} {
  lappend failures "design hold $worst_hold ps"
}

# Worst path through each changed pin
set paths [open $::env(METAL_RESULTS).paths w]
close $paths
foreach name [lsort -unique $pins] {
  foreach delay {max min} {
    report_checks -path_delay $delay -through [get_pins $name] -format full_clock_expanded >> $::env(METAL_RESULTS).paths
  }
}

puts "metal timing: $mode $corner: $timed of [llength [lsort -unique $pins]] pins timed,\
  [dict size $worst] endpoints of $check, design worst setup $worst_setup ps and hold $worst_hold ps"
if {[llength $failures] > 0} {
  error "metal timing: $mode $corner under the stage's reserve: [join $failures {; }]"
}
