# ============================================================================
# closure_paths.tcl : worst paths of one sign-off mode and corner
# ============================================================================
source $::env(CLOSURE_SETUP)
set_thread_count $::env(CLOSURE_THREADS)
set mode   $::env(CLOSURE_MODE)
set corner $::env(CLOSURE_CORNER)

# ============================================================================
# Libraries and layout
# ============================================================================
# Sign-off times some kit Liberty files from edited copies that it keeps under
# liberty/ by their full path. The copy is read wherever one exists, so that
# the timing views are those of the run.
suppress_message STA 1212
foreach lib [concat $::setup(libs,$::env(CLOSURE_ROLE)) $::setup(macro_libs)] {
  set copy $::env(CLOSURE_LIBERTY)[file normalize $lib]
  if {[file isfile $copy]} {
    puts "closure: Liberty $copy"
    read_liberty $copy
  } else {
    read_liberty $lib
  }
}

set layout $::env(CLOSURE_LAYOUT)
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  read_lef $::setup(tech_lef)
  foreach lef [concat $::setup(cell_lefs) $::setup(macro_lefs)] {
    read_lef $lef
  }
  read_def $layout
}

# The port budgets of the constraints are taken at the mean clock arrival
# when they are read, so the parasitics go in first. The constraints' loads
# reach the timer only once the parasitics are read again.
read_spef $::env(CLOSURE_SPEF)

# ============================================================================
# Constraints
# ============================================================================
set ::env(SIGNOFF_MODE)   $mode
set ::env(SIGNOFF_CORNER) $corner
set ::clock_tree_built 1
read_sdc constraints/tomcod_csi.$mode.sdc
set_propagated_clock [all_clocks]
read_spef $::env(CLOSURE_SPEF)

# Same checks as sign-off: on-chip variation, recovery and removal, and
# clock gating inferred on plain gates
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1
set_cmd_units -time ps

# ============================================================================
# Records
# ============================================================================
set tsv [open $::env(CLOSURE_TSV).part w]
puts $tsv [join [list session $mode $corner] \t]

proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} {
    return -
  }
  return [get_name $clock]
}

proc pin_kind {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {$cell in $::setup(macros)} {
    return macro
  }
  return cell
}

# The points of a path begin at the output of its register or macro, so
# its clock pin and that pin's arrival at both edges are given beside them.
proc launch {start side} {
  if {[get_property $start is_port]} {
    return [list - - -]
  }
  set clocks [get_pins -of_objects [get_cells -of_objects $start] -filter "is_register_clock"]
  if {[llength $clocks] != 1} {
    error "closure: [get_full_name $start] has [llength $clocks] clock pins"
  }
  return [list [get_full_name $clocks] \
            [get_property $clocks arrival_${side}_rise] [get_property $clocks arrival_${side}_fall]]
}

proc write_path {tsv index path_end} {
  set start [get_property $path_end startpoint]
  set end   [get_property $path_end endpoint]
  puts $tsv [join [list path $index [get_property $path_end slack] \
                     [get_full_name $start] [get_full_name $end] \
                     [clock_name [get_property $path_end startpoint_clock]] \
                     [clock_name [get_property $path_end endpoint_clock]] \
                     [pin_kind $start] [pin_kind $end]] \t]
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      set instance -
      set cell -
    } else {
      set instance [get_cells -of_objects $pin]
      set cell [get_property $instance ref_name]
      set instance [get_full_name $instance]
    }
    puts $tsv [join [list point $index [get_full_name $pin] [get_property $point arrival] \
                       [get_property $pin direction] $instance $cell] \t]
  }
  return $start
}

# ============================================================================
# Worst paths
# ============================================================================
# One path per endpoint, as many in each path group as the table needs, so
# that the worst of all groups are among them.
set side  $::env(CLOSURE_SIDE)
set count $::env(CLOSURE_COUNT)
set index 0
set starts {}
foreach path_end [find_timing_paths -path_delay $side -group_path_count $count \
                    -endpoint_path_count 1 -sort_by_slack] {
  lappend starts [write_path $tsv [incr index] $path_end]
}

# A pin's arrival is read only after the last path end, because reading it
# starts a search that frees them.
set index 0
foreach start $starts {
  puts $tsv [join [list launch [incr index] {*}[launch $start $side]] \t]
}

# ============================================================================
# Broadcast
# ============================================================================
# Every path from a beam bank or covariance store read data register to a
# lane register, several to each endpoint. A search that fills its limit may
# have left paths out, and the driver refuses it.
set limit $::env(CLOSURE_BROADCAST_LIMIT)
if {$limit > 0} {
  set wrappers [get_cells {u_bank_*.rdata* u_cov_*.rdata*}]
  set lanes    [get_cells g_lane*]
  puts $tsv [join [list broadcast_span [llength $wrappers] [llength $lanes] $limit] \t]
  foreach delay {max min} {
    foreach path_end [find_timing_paths -from $wrappers -to $lanes -path_delay $delay \
                        -group_path_count $limit -endpoint_path_count $::env(CLOSURE_ENDPOINT_PATHS) \
                        -unique_paths_to_endpoint] {
      puts $tsv [join [list broadcast $delay [get_property $path_end slack] \
                         [get_full_name [get_property $path_end startpoint]] \
                         [get_full_name [get_property $path_end endpoint]]] \t]
    }
  }
}

puts $tsv end
close $tsv
file rename -force $::env(CLOSURE_TSV).part $::env(CLOSURE_TSV)
