# ============================================================================
# check_place.tcl : constraints, macros and supplies of a placed stage
# ============================================================================
source $::env(FLOW_SETUP)
source [file join [file dirname [info script]] lib flow.tcl]

set ::flow(top)  $::env(FLOW_TOP)
set ::flow(sdc)  $::env(FLOW_SDC)
set report_file  $::env(CHECK_REPORT)
set_thread_count $::env(FLOW_THREADS)

flow_read_libraries
read_db $::env(FLOW_INPUT)
flow_set_technology

set failures {}
set lines {}
proc finding {kind text} {
  lappend ::failures $kind
  lappend ::lines "FAIL $kind: $text"
}

# ============================================================================
# Constraints that match nothing
# ============================================================================
# Each query of the SDC is wrapped while it is read, so that a pattern that
# finds no object is listed with the command that gave it.
set ::unmatched {}
proc check_query {query arguments} {
  set options {}
  set patterns {}
  for {set i 0} {$i < [llength $arguments]} {incr i} {
    set word [lindex $arguments $i]
    if {$word in {-filter -of_objects -hsc}} {
      lappend options $word [lindex $arguments [incr i]]
    } elseif {[string index $word 0] eq "-"} {
      lappend options $word
    } else {
      lappend patterns {*}$word
    }
  }
  if {"-quiet" in $options} {
    return
  }
  if {[llength $patterns] == 0} {
    set patterns [list {}]
  }
  foreach pattern $patterns {
    set words [concat $options -quiet]
    if {$pattern ne {}} {
      lappend words $pattern
    }
    if {[llength [uplevel 2 [list flow_original_$query {*}$words]]] == 0} {
      lappend ::unmatched "$query $options $pattern"
    }
  }
}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query flow_original_$query
  proc $query {args} [string map [list QUERY $query] {
    check_query QUERY $args
    return [uplevel 1 [list flow_original_QUERY {*}$args]]
  }]
}
flow_read_constraints
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query {}
  rename flow_original_$query $query
}
foreach entry $::unmatched {
  finding sdc "no object for '$entry'"
}
lappend lines "constraints: [llength $::unmatched] queries matched nothing"

# ============================================================================
# Endpoints and register clocks
# ============================================================================
estimate_parasitics -placement
# An endpoint that a tie cell drives, straight or through buffers, has no
# path and counts as constant: a tied output, or a register that synthesis
# keeps by name although its value never changes.
set tie_cells [list [lindex $::setup(tie_high) 0] [lindex $::setup(tie_low) 0]]
proc constant_net {net} {
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1} {
    return 0
  }
  set inst [get_property $drivers instance]
  if {[get_property $inst ref_name] in $::tie_cells} {
    return 1
  }
  set inputs [get_pins -quiet -of_objects $inst -filter "direction == input"]
  if {[llength $inputs] != 1} {
    return 0
  }
  return [constant_net [get_nets -of_objects $inputs]]
}

set endpoints [concat [all_registers -data_pins] [all_outputs]]
set unconstrained 0
set constants 0
foreach pin $endpoints {
  if {[get_property $pin slack_max] ne "INF"} {
    continue
  }
  if {[constant_net [get_nets -of_objects $pin]]} {
    incr constants
    continue
  }
  incr unconstrained
  finding unconstrained "[get_full_name $pin] has no timing check"
}
lappend lines "endpoints: [llength $endpoints], $unconstrained unconstrained, $constants constant"

set unclocked 0
foreach pin [all_registers -clock_pins] {
  if {[llength [get_property $pin clocks]] == 0} {
    incr unclocked
    finding unclocked "[get_full_name $pin] has no clock"
  }
}
lappend lines "register clocks: $unclocked unclocked"

# ============================================================================
# Macros
# ============================================================================
set block [ord::get_db_block]
set core  [$block getCoreArea]
set grid  [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {PLACED LOCKED FIRM COVER}} {
    finding macro "$name is not placed"
    continue
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    finding macro "$name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    finding macro "$name is off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
        [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      finding macro "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
lappend lines "macros: [llength $macros] checked"

if {[catch {check_placement -verbose} message]} {
  finding placement "check_placement: $message"
}

# ============================================================================
# Supplies
# ============================================================================
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
      incr open_supplies
      finding supply "[$inst getName]/[[$iterm getMTerm] getName] is on no [string tolower [$iterm getSigType]] net"
    }
  }
}
lappend lines "supply pins: $open_supplies on no supply net"

foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    finding supply "check_power_grid $net: $message"
  }
}

# ============================================================================
# Verdict
# ============================================================================
set verdict [expr {[llength $failures] == 0 ? "PASS" : "FAIL"}]
lappend lines "$verdict [llength $failures] findings"
set stream [open $report_file w]
puts $stream [join $lines \n]
close $stream
puts [join [lrange $lines 0 200] \n]
if {$verdict ne "PASS"} {
  exit 1
}
