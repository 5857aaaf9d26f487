# ============================================================================
# eco.tcl : bounded timing ECO on the routed and filled database
# ============================================================================
# Sourced on 6_final.odb. Later blocks copy this file; what they set is the
# environment below, not the script.
#
#   ECO_ENDPOINTS      endpoints under the targets, from a sign-off run
#                      (flow/eco_endpoints.py); the stage repairs only when
#                      it lists one, and times and repairs modes func and
#                      shift together, so it takes endpoints of either
#   ECO_SETUP_TARGET   setup and hold slack in ps that the listed endpoints
#   ECO_HOLD_TARGET    must reach; 0 is sign-off's own bar, since the SDC's
#                      uncertainty holds the specification's margins
#   ECO_SETUP_RESERVE  ps aimed past the target, for the new cells' wires,
#   ECO_HOLD_RESERVE   which the stage times on global-route estimates;
#                      hold repair takes on only the endpoints under the
#                      target and aims them this far past it, while setup
#                      repair takes on every endpoint under target plus
#                      reserve
#   ECO_PADDING        1 lets hold repair pad endpoints that already meet
#                      its margin; default 0
#   ECO_PROBE          1 repairs hold at target plus reserve with nothing
#                      aimed past it, whatever the list holds, counts the
#                      cells and routes nothing
#
# Each run writes reports/6_1_eco_changes.tsv (instance, action, master,
# location, net) and reports/6_1_eco_endpoints.tsv (each listed endpoint's
# slack before and after, and the new cells in front of it). The result is
# filled and streamed by finish.tcl under this stage's name.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set reports_dir [file join $::flow(out) reports]
file mkdir $reports_dir

# The flow reads the constraints with the tree flagged (FLOW_CLOCK_TREE).
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
  error "[file tail [info script]]: the constraints were read without the clock tree flagged"
}
if {$::flow(shift_sdc) eq "" || ![file exists $::flow(shift_sdc)]} {
  error "eco: no shift constraints (FLOW_SHIFT_SDC)"
}

# The hold repair with or without padding comes from the tool's hook,
# sourced ahead of this file (ECO_TCL).
if {[info procs eco_repair_hold] eq ""} {
  error "eco: no eco_repair_hold; ECO_TCL must source the tool's hook first"
}

proc eco_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Reserves: the trial on release 1.0 timed setup 6.5 ps worse in the
# stage's own extraction than sign-off did, and hold moved by under 3 ps
# from global route to sign-off over the flow's stages (runs/release.rst).
set setup_target  [eco_setting ECO_SETUP_TARGET 0]
set hold_target   [eco_setting ECO_HOLD_TARGET 0]
set setup_reserve [eco_setting ECO_SETUP_RESERVE 7]
set hold_reserve  [eco_setting ECO_HOLD_RESERVE 3]
set padding       [eco_setting ECO_PADDING 0]
set probe         [eco_setting ECO_PROBE 0]
set setup_margin  [expr {$setup_target + $setup_reserve}]
set hold_margin   [expr {$hold_target + $hold_reserve}]
puts [format "eco: targets setup %s ps and hold %s ps, margins %s and %s ps, padding %s%s" \
  $setup_target $hold_target $setup_margin $hold_margin [expr {$padding ? "on" : "off"}] \
  [expr {$probe ? ", probe" : ""}]]

# ============================================================================
# Endpoints from sign-off
# ============================================================================
set listed {setup {} hold {}}
if {!$probe} {
  set endpoints_file [eco_setting ECO_ENDPOINTS ""]
  if {$endpoints_file eq "" || ![file exists $endpoints_file]} {
    error "eco: no endpoint list (ECO_ENDPOINTS); write one with flow/eco_endpoints.py"
  }
  set stream [open $endpoints_file]
  set header ""
  while {[gets $stream line] >= 0} {
    if {[string match "#*" $line] || $line eq ""} {
      continue
    }
    set fields [split $line "\t"]
    if {$header eq ""} {
      set header $fields
      if {$header ne {check endpoint slack_ps at}} {
        error "eco: $endpoints_file has the header $line"
      }
      continue
    }
    if {[llength $fields] != 4 || [lindex $fields 0] ni {setup hold}} {
      error "eco: unparsed line in $endpoints_file: $line"
    }
    if {[lindex [split [lindex $fields 3] /] 0] ni {func shift}} {
      error "eco: [lindex $fields 1] is listed from [lindex $fields 3], a mode that the stage does not time"
    }
    dict lappend listed [lindex $fields 0] [list [lindex $fields 1] [lindex $fields 2]]
  }
  close $stream
  if {$header eq ""} {
    error "eco: $endpoints_file has no header"
  }
  puts "eco: $endpoints_file lists [llength [dict get $listed setup]] setup and\
    [llength [dict get $listed hold]] hold endpoints"
}

set changes_file   [file join $reports_dir $::flow(stage)_changes.tsv]
set endpoints_out  [file join $reports_dir $::flow(stage)_endpoints.tsv]
set base           [file join $::flow(out) $::flow(stage)]

# ============================================================================
# Nothing listed: the database stays as it is
# ============================================================================
if {!$probe && [llength [dict get $listed setup]] == 0 && [llength [dict get $listed hold]] == 0} {
  puts "eco: sign-off lists no endpoint under the targets; nothing is changed"
  # The database is saved as it was read; its GDS and SPEF are the input's.
  set out [open $changes_file w]
  puts $out "instance\taction\tmaster\tx_um\ty_um\tnet"
  close $out
  set out [open $endpoints_out w]
  puts $out "check\tendpoint\tsignoff_ps\tbefore_ps\tafter_ps\tcells"
  close $out
  set input_base [file rootname $::flow(input)]
  file copy -force $input_base.gds  $base.gds
  file copy -force $input_base.spef $base.spef
  return
}

# ============================================================================
# Modes and parasitics
# ============================================================================
# Mode shift joins func with scenes of its own, so that both modes are
# timed and repaired together.
flow_read_shift_mode

# The sign-off run's own SPEF (SS and FF) is read when it is newer than
# this database, so that the repair sees what sign-off saw. A SPEF read for
# a corner serves that scene alone, so each file is read for the scenes of
# both modes at its corner. Otherwise the routed design is extracted with
# the kit's rules.
set spef_dir [eco_setting ECO_SPEF_DIR "build/signoff/$::flow(top)/parasitics"]
set spef_scenes {SS {slow shift_slow} FF {fast shift_fast}}
set spef_found 0
dict for {name scenes} $spef_scenes {
  set spef [file join $spef_dir $name.spef]
  if {[file exists $spef] && [file mtime $spef] > [file mtime $::flow(input)]} {
    incr spef_found
  }
}
if {$spef_found == [dict size $spef_scenes]} {
  dict for {name scenes} $spef_scenes {
    foreach scene $scenes {
      read_spef -corner $scene [file join $spef_dir $name.spef]
    }
  }
  puts "eco: sign-off parasitics of $spef_dir, SS for [dict get $spef_scenes SS], FF for [dict get $spef_scenes FF]"
} else {
  puts "eco: no current sign-off SPEF of both corners in $spef_dir, extracting with the kit's rules"
  extract_parasitics -ext_model_file $::setup(extraction_rules)
  write_spef $base.spef
  read_spef  $base.spef
}
flow_report_scenes "eco: before repair"

# Worst slack of a pin over the scenes of both modes, in ps; "" when it
# is untimed
proc pin_slack {name kind} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    return ""
  }
  set slack [get_property $pin [expr {$kind eq "setup" ? "slack_max" : "slack_min"}]]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    return ""
  }
  return [format %.2f $slack]
}

set before [dict create]
foreach kind {setup hold} {
  foreach entry [dict get $listed $kind] {
    dict set before $kind [lindex $entry 0] [pin_slack [lindex $entry 0] $kind]
  }
}

# ============================================================================
# Repair
# ============================================================================
remove_fillers
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental
if {!$probe && [llength [dict get $listed setup]] > 0} {
  repair_timing -setup -setup_margin $setup_margin
}
if {$probe || [llength [dict get $listed hold]] > 0} {
  unset_dont_use $::setup(delay_cells)
  if {$probe} {
    eco_repair_hold $hold_margin 0 $padding
  } else {
    eco_repair_hold $hold_target $hold_reserve $padding
  }
  set_dont_use $::setup(delay_cells)
}

# ============================================================================
# Change list
# ============================================================================
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [[$iterm getNet] getName]
    }
  }
  return ""
}

set out [open $changes_file w]
puts $out "instance\taction\tmaster\tx_um\ty_um\tnet"
set new_cells [dict create]
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $masters_before $name]} {
    set action added
    dict set new_cells $name 1
    incr added
  } elseif {[dict get $masters_before $name] ne $master} {
    set action resized
    incr resized
  } else {
    continue
  }
  lassign [$inst getLocation] x y
  puts $out [format "%s\t%s\t%s\t%.3f\t%.3f\t%s" $name $action $master \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [output_net $inst]]
}
set removed 0
dict for {name master} $masters_before {
  if {[$block findInst $name] eq "NULL"} {
    puts $out "$name\tremoved\t$master\t\t\t"
    incr removed
  }
}
close $out
puts "eco: $added cells added, $resized resized, $removed removed ($changes_file)"

# New cells in front of an endpoint: the chain of added drivers back from
# its pin. A cell that stands in front of several endpoints counts for each.
proc cells_in_front {name} {
  upvar #0 new_cells new_cells
  set block [ord::get_db_block]
  set iterm [$block findITerm $name]
  set cells {}
  set guard 0
  while {$iterm ne "NULL" && $guard < 200} {
    incr guard
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      break
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || ![dict exists $new_cells [$driver getName]]} {
      break
    }
    lappend cells [$driver getName]
    set iterm ""
    foreach input [$driver getITerms] {
      if {[$input isInputSignal]} {
        set iterm $input
        break
      }
    }
    if {$iterm eq ""} {
      break
    }
  }
  return $cells
}

if {!$probe} {
  set out [open $endpoints_out w]
  puts $out "check\tendpoint\tsignoff_ps\tbefore_ps\tafter_ps\tcells"
  set attributed [dict create]
  foreach kind {setup hold} {
    foreach entry [dict get $listed $kind] {
      lassign $entry name signoff_ps
      set cells [cells_in_front $name]
      foreach cell $cells {
        dict set attributed $cell 1
      }
      puts $out [format "%s\t%s\t%s\t%s\t%s\t%d" $kind $name $signoff_ps \
        [dict get $before $kind $name] [pin_slack $name $kind] [llength $cells]]
    }
  }
  close $out
  puts "eco: [dict size $attributed] of $added added cells stand in front of a listed endpoint;\
    [expr {$added - [dict size $attributed]}] elsewhere ($endpoints_out)"
}

flow_report_scenes "eco: after repair"
if {$probe} {
  puts "eco: probe ends before legalization and routing"
  return
}

# ============================================================================
# Legalization and incremental route
# ============================================================================
# Cells that the repair left alone are locked while the new and resized
# ones are legalized, so that the routing around them survives.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters_before $name] &&
      [dict get $masters_before $name] eq [[$inst getMaster] getName] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental

lassign [split $::setup(layers,signal) -] bottom_layer top_layer
detailed_route \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer    $top_layer \
  -output_drc           [file join $reports_dir $::flow(stage)_drc.rpt] \
  -verbose              1

# Fill, views and GDS as for the final stage
source [file join [file dirname [info script]] finish.tcl]
