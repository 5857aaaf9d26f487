# ============================================================================
# metal.tcl : metal-only connection change on the routed database
# ============================================================================
# Sourced on a copy of 6_final.odb, with the change file in METAL_CHANGE
# (format in flow/README.rst). Later blocks copy this file.
#
# Only pins move between nets: no cell is added, moved, resized or removed,
# and taps and fill stay. The wires of every net that gains or loses a pin
# are removed and routed again; all other wires stay as they are. A change
# file without a change calls no router and leaves the base layout as it
# is, for timing the base as this stage times a change.
#
# Each run writes reports/STAGE_changes.tsv (instance, pin, old net, new
# net, function) and reports/STAGE_spares.tsv (spares used and left by
# master).

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set reports_dir [file join $::flow(out) reports]
file mkdir $reports_dir
set base [file join $::flow(out) $::flow(stage)]

if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
  error "[file tail [info script]]: the constraints were read without the clock tree flagged"
}
if {![info exists ::env(METAL_CHANGE)] || ![file exists $::env(METAL_CHANGE)]} {
  error "metal: no change file (METAL_CHANGE)"
}

# ============================================================================
# Change file
# ============================================================================
set changes {}
set stream [open $::env(METAL_CHANGE)]
set line_number 0
while {[gets $stream line] >= 0} {
  incr line_number
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  if {![regexp {^(\S+)\s+(\S+)\s+(pin|net|new):(\S+)\s+(.*)$} $line -> inst_name pin_name kind ref function]} {
    error "metal: unparsed line $line_number of $::env(METAL_CHANGE): $line"
  }
  lappend changes [list $inst_name $pin_name $kind $ref [string trim $function] $line_number]
}
close $stream

# Cells as they stand, so that the stage can show that none changed
proc cell_snapshot {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $cells
}
set cells_before [cell_snapshot $block]

# ============================================================================
# Resolve on the base layout
# ============================================================================
set resolved {}
set rerouted {}
set new_nets [dict create]
foreach change $changes {
  lassign $change inst_name pin_name kind ref function line_number
  if {$inst_name eq "reroute"} {
    if {$pin_name ne "-" || $kind ne "net" || [$block findNet $ref] eq "NULL"} {
      error "metal: line $line_number: a reroute names an existing net as net:NAME, with pin -"
    }
    lappend rerouted $ref
    continue
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "metal: line $line_number names no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "metal: line $line_number: $inst_name has no pin $pin_name"
  }
  switch $kind {
    pin {
      if {![regexp {^(.+)/([^/]+)$} $ref -> ref_inst ref_pin]} {
        error "metal: line $line_number: unparsed pin reference $ref"
      }
      set other [$block findInst $ref_inst]
      if {$other eq "NULL" || [$other findITerm $ref_pin] eq "NULL"} {
        error "metal: line $line_number: no pin $ref"
      }
      set net [[$other findITerm $ref_pin] getNet]
      if {$net eq "NULL"} {
        error "metal: line $line_number: $ref is on no net"
      }
      set net_name [$net getName]
    }
    net {
      if {[$block findNet $ref] eq "NULL"} {
        error "metal: line $line_number: no net $ref"
      }
      set net_name $ref
    }
    new {
      if {[$block findNet $ref] ne "NULL"} {
        error "metal: line $line_number: new net $ref exists already"
      }
      set net_name $ref
      dict set new_nets $ref 1
    }
  }
  set old_net [$iterm getNet]
  set old_name [expr {$old_net eq "NULL" ? "" : [$old_net getName]}]
  if {$old_name eq $net_name} {
    error "metal: line $line_number: $inst_name/$pin_name is on $net_name already"
  }
  lappend resolved [list $inst_name $pin_name $old_name $net_name $function]
}

# Each new net gets exactly one driver
dict for {name unused} $new_nets {
  set drivers 0
  foreach entry $resolved {
    lassign $entry inst_name pin_name old_name net_name
    if {$net_name eq $name && [[[$block findInst $inst_name] findITerm $pin_name] isOutputSignal]} {
      incr drivers
    }
  }
  if {$drivers != 1} {
    error "metal: new net $name has $drivers drivers"
  }
}

# ============================================================================
# Reconnect
# ============================================================================
if {[llength $changes] > 0} {
  global_route -start_incremental
}

# Spares and their tie nets are dont_touch, so that repair leaves them
# alone. The mark is lifted for the change and set again after it.
set guarded {}
set touched [dict create]
foreach entry $resolved {
  lassign $entry inst_name pin_name old_name net_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
  }
  set objects [list $inst $net]
  if {$old_name ne ""} {
    lappend objects [$block findNet $old_name]
  }
  foreach object $objects {
    if {[$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend guarded $object
    }
  }
  if {$old_name ne ""} {
    $iterm disconnect
    dict set touched $old_name 1
  }
  $iterm connect $net
  dict set touched $net_name 1
}
foreach object [lsort -unique $guarded] {
  $object setDoNotTouch 1
}
foreach name $rerouted {
  dict set touched $name 1
}

# Wires of every touched net go, so that the router draws them anew
set wires_removed 0
dict for {name unused} $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr wires_removed
  }
}
puts "metal: [llength $resolved] pin changes, [dict size $new_nets] new nets, [llength $rerouted] nets\
  rerouted alone, [dict size $touched] nets touched ($wires_removed had wires)"

if {[llength $changes] > 0} {
  global_route -end_incremental

  lassign [split $::setup(layers,signal) -] bottom_layer top_layer
  detailed_route \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer    $top_layer \
    -output_drc           [file join $reports_dir $::flow(stage)_drc.rpt] \
    -verbose              1
} else {
  puts "metal: $::env(METAL_CHANGE) holds no change; the router is not called"
}

# ============================================================================
# Cells unchanged
# ============================================================================
set cells_after [cell_snapshot $block]
set differences 0
dict for {name state} $cells_before {
  if {![dict exists $cells_after $name]} {
    puts "metal: $name removed"
    incr differences
  } elseif {[dict get $cells_after $name] ne $state} {
    puts "metal: $name changed from $state to [dict get $cells_after $name]"
    incr differences
  }
}
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name]} {
    puts "metal: $name added"
    incr differences
  }
}
if {$differences > 0} {
  error "metal: $differences cells differ from the base layout"
}
puts "metal: [dict size $cells_after] cells, none added, moved, resized or removed"

# ============================================================================
# Change list and spares
# ============================================================================
set out [open [file join $reports_dir $::flow(stage)_changes.tsv] w]
puts $out "instance\tpin\told_net\tnew_net\tfunction"
foreach entry $resolved {
  puts $out [join $entry "\t"]
}
foreach name $rerouted {
  puts $out "-\t-\t$name\t$name\trerouted"
}
close $out

# A spare is used when one of its outputs drives a net
set spares [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_\d+_} [$inst getName]]} {
    continue
  }
  set master [[$inst getMaster] getName]
  set used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net_name [[$iterm getNet] getName]
      if {![regexp {^spare_\d+_(hi|lo)$} $net_name]} {
        set used 1
      }
    }
  }
  dict incr spares "$master used" $used
  dict incr spares "$master left" [expr {1 - $used}]
}
set out [open [file join $reports_dir $::flow(stage)_spares.tsv] w]
puts $out "master\tused\tleft"
set total_used 0
foreach master [lsort -unique [lmap key [dict keys $spares] {lindex $key 0}]] {
  set used [dict get $spares "$master used"]
  incr total_used $used
  puts $out "$master\t$used\t[dict get $spares "$master left"]"
}
close $out
puts "metal: $total_used spare cells used ([file join $reports_dir $::flow(stage)_spares.tsv])"

# ============================================================================
# Views
# ============================================================================
# As the final stage writes them, without new fill: the fill of the base
# layout stays as it is. finish.tcl is not sourced, since it places fill
# again, and it is not split either, since it is a script of the frozen
# release whose content the base stages' hashes hold.
flow_connect_supplies
write_def     $base.def
write_verilog $base.v

set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
set lyt [file join [lindex $::setup(platform) 0] KLayout asap7.lyt]
set merge [file join [file dirname [info script]] gds_merge.py]
puts [exec $python $merge \
  --def  $base.def \
  --out  $base.gds \
  --tech $lyt \
  --lef  $::setup(tech_lef) {*}$::setup(cell_lefs) {*}$::setup(macro_lefs) \
  --gds  {*}$::setup(gds) \
  --allow-empty {fakeram*} 2>@1]

# The parasitics come from sign-off's extractor, outside this tool, for the
# stage's timing (metal_timing.tcl).
