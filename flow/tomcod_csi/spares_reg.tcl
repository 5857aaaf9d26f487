# ============================================================================
# spares_reg.tcl : spare flops on the reg_clk tree
# ============================================================================

# Runs after global placement, when the reg_clk registers stand about
# where they stay, and before stitching, repair and the clock tree. The
# rows go to reports/spares_reg_plan.tsv beside the floorplan's plan.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set reports_dir [file join $::flow(out) reports]
file mkdir $reports_dir

# ============================================================================
# Row
# ============================================================================
# Each entry is {role master}. Instances are spare_<cluster>_<role>, in the
# naming of the floorplan's clusters. Three flops of the register file's
# own type and one of the higher drive fill 5.454 um of the cluster's
# 5.508 um width.
set reg_spare_cells {
  {reg_flop_a SDFHx1_ASAP7_75t_R}
  {reg_flop_b SDFHx1_ASAP7_75t_R}
  {reg_flop_c SDFHx1_ASAP7_75t_R}
  {reg_flop_d SDFHx2_ASAP7_75t_L}
}

# The flops are non-scan. D, SE and SI go to the cluster's tie-low net and
# QN is left free, so the 16 chains keep their length and order. A change
# that uses one splices it into a chain only if it also moves SE to scan_en.
#
# Planning bound: every reg_clk register is meant to lie within this
# distance (Manhattan, centre to centre, um) of one of these flops, 4 um
# inside the check's 30 um for legalization and repair.
set reg_plan_bound 26.0

set masters {}
set row_width 0
foreach entry $reg_spare_cells {
  lassign $entry role name
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "spares_reg: no master $name"
  }
  dict set masters $role $master
  set row_width [expr {$row_width + [$master getWidth]}]
}

set reg_port [$block findBTerm reg_clk]
if {$reg_port eq "NULL" || [$reg_port getNet] eq "NULL"} {
  error "spares_reg: no net on port reg_clk"
}
set reg_clock_net [$reg_port getNet]

# ============================================================================
# Registers of reg_clk
# ============================================================================
set registers {}
foreach cell [all_registers -clock reg_clk -edge_triggered] {
  set inst [$block findInst [get_full_name $cell]]
  if {$inst eq "NULL"} {
    error "spares_reg: no instance [get_full_name $cell]"
  }
  set box [$inst getBBox]
  lappend registers [list [$inst getName] \
    [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {[llength $registers] == 0} {
  error "spares_reg: no register on reg_clk"
}

# ============================================================================
# Candidate rows
# ============================================================================
# A cluster's row goes directly above it, or below it where the row above
# is missing or taken. It starts at the cluster's west edge.
set clusters [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(spare_\d+)_} [$inst getName] -> cluster]} {
    continue
  }
  set box [$inst getBBox]
  if {[dict exists $clusters $cluster]} {
    lassign [dict get $clusters $cluster] x0 y0 x1 y1
    dict set clusters $cluster [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  } else {
    dict set clusters $cluster [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[dict size $clusters] == 0} {
  error "spares_reg: no spare cluster in the design"
}

# Rows by their y, and the spans that fixed and locked cells take in each
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
    continue
  }
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend taken $y [list [$box xMin] [$box xMax]]
  }
}

set candidates {}
dict for {cluster box} $clusters {
  lassign $box x0 y0 x1 y1
  set x1 [expr {$x0 + $row_width}]
  foreach y [list $y1 [expr {$y0 - $row_height}]] {
    set orient ""
    if {[dict exists $rows $y]} {
      foreach segment [dict get $rows $y] {
        lassign $segment a b row_orient
        if {$a <= $x0 && $x1 <= $b} {
          set orient $row_orient
        }
      }
    }
    if {$orient eq ""} {
      continue
    }
    set free 1
    if {[dict exists $taken $y]} {
      foreach span [dict get $taken $y] {
        lassign $span a b
        if {$a < $x1 && $b > $x0} {
          set free 0
        }
      }
    }
    if {!$free} {
      continue
    }
    set centres {}
    set x $x0
    foreach entry $reg_spare_cells {
      set width [[dict get $masters [lindex $entry 0]] getWidth]
      lappend centres [list [expr {$x + $width / 2}] [expr {$y + $row_height / 2}]]
      incr x $width
    }
    lappend candidates [list $cluster $x0 $y $orient $centres]
    break
  }
}
if {[llength $candidates] == 0} {
  error "spares_reg: no cluster has a free row beside it"
}

# ============================================================================
# Cover
# ============================================================================
# Greedy cover: the row that brings the most registers within the bound
# is taken first, the one with the smaller sum of distances on a tie. A
# register that no row brings within the bound takes its nearest row.
set bound [expr {round($reg_plan_bound * $dbu)}]
set distance [dict create]
foreach register $registers {
  lassign $register name rx ry
  set index 0
  foreach candidate $candidates {
    set nearest ""
    foreach centre [lindex $candidate 4] {
      lassign $centre cx cy
      set d [expr {abs($rx - $cx) + abs($ry - $cy)}]
      if {$nearest eq "" || $d < $nearest} {
        set nearest $d
      }
    }
    dict set distance $name $index $nearest
    incr index
  }
}

set chosen {}
set uncovered [lmap register $registers {lindex $register 0}]
while {[llength $uncovered] > 0} {
  set best ""
  set best_count 0
  set best_sum 0
  for {set index 0} {$index < [llength $candidates]} {incr index} {
    if {$index in $chosen} {
      continue
    }
    set count 0
    set sum 0
    foreach name $uncovered {
      set d [dict get $distance $name $index]
      if {$d <= $bound} {
        incr count
        incr sum $d
      }
    }
    if {$count > $best_count || ($count == $best_count && $count > 0 && $sum < $best_sum)} {
      set best $index
      set best_count $count
      set best_sum $sum
    }
  }
  if {$best eq ""} {
    break
  }
  lappend chosen $best
  set remaining {}
  foreach name $uncovered {
    if {[dict get $distance $name $best] > $bound} {
      lappend remaining $name
    }
  }
  set uncovered $remaining
}
foreach name $uncovered {
  set best ""
  for {set index 0} {$index < [llength $candidates]} {incr index} {
    if {$best eq "" || [dict get $distance $name $index] < [dict get $distance $name $best]} {
      set best $index
    }
  }
  puts [format "spares_reg: %s is %.1f um from the nearest row, over the %.0f um bound" $name \
    [expr {[dict get $distance $name $best] / double($dbu)}] $reg_plan_bound]
  if {$best ni $chosen} {
    lappend chosen $best
  }
}

# Every other row that reaches a register within the bound is taken too,
# so that each cluster serving reg_clk registers holds flops of its own and
# a register field of several bits finds them near.
for {set index 0} {$index < [llength $candidates]} {incr index} {
  if {$index in $chosen} {
    continue
  }
  foreach register $registers {
    if {[dict get $distance [lindex $register 0] $index] <= $bound} {
      lappend chosen $index
      break
    }
  }
}

set worst 0
foreach register $registers {
  set name [lindex $register 0]
  set nearest [tcl::mathfunc::min {*}[lmap index $chosen {dict get $distance $name $index}]]
  set worst [expr {max($worst, $nearest)}]
}

# ============================================================================
# Instances
# ============================================================================
set plan [open [file join $reports_dir spares_reg_plan.tsv] w]
puts $plan "# generated by flow/tomcod_csi/spares_reg.tcl; do not edit"
puts $plan "cluster\tinstance\tmaster\tx_um\ty_um\torient"
set chosen_names {}
foreach candidate [lsort -index 0 [lmap index $chosen {lindex $candidates $index}]] {
  lassign $candidate cluster x y orient
  lappend chosen_names $cluster
  set tie_net [$block findNet ${cluster}_lo]
  if {$tie_net eq "NULL"} {
    error "spares_reg: no tie net ${cluster}_lo"
  }
  # The tie net is dont_touch from the floorplan, which refuses new pins.
  $tie_net setDoNotTouch 0
  foreach entry $reg_spare_cells {
    lassign $entry role name
    set master [dict get $masters $role]
    set inst [odb::dbInst_create $block $master ${cluster}_$role]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
    foreach pin {D SE SI} {
      [$inst findITerm $pin] connect $tie_net
    }
    # On the port's net before the tree, so the builder takes the flop as a
    # reg_clk sink. No dont_touch on it: that stops the tree builder.
    [$inst findITerm CLK] connect $reg_clock_net
    puts $plan [format "%s\t%s\t%s\t%.3f\t%.3f\t%s" $cluster [$inst getName] $name \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $orient]
    incr x [$master getWidth]
  }
  $tie_net setDoNotTouch 1
}
close $plan
global_connect

puts [format "spares_reg: %d reg_clk registers, %d rows of %d flops at %s, farthest register %.1f um from one" \
  [llength $registers] [llength $chosen] [llength $reg_spare_cells] [join $chosen_names " "] \
  [expr {$worst / double($dbu)}]]
