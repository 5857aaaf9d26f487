# ============================================================================
# spares.tcl : spare-cell clusters in the base layers of tomcod_csi
# ============================================================================
# Sourced at the end of the floorplan stage, after the taps and the supply
# grid and before any logic is placed. Each cluster is placed on legal
# sites, LOCKED, so that the placer, repair and legalization work around it.
# The plan is written to reports/spares_plan.tsv, which the spare-cell check
# (signoff/checks/spares.py) compares with the routed layout. The plan and
# its basis are in the specification, section "Outline and floorplan", and
# in the integration notes, section "Spare cells".

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set reports_dir [file join $::flow(out) reports]
file mkdir $reports_dir

# ============================================================================
# Cluster
# ============================================================================
# One cluster is three abutted rows, about 5.5 x 0.81 um. Each entry is
# {role master row}; instances are named spare_<cluster>_<role>, which is
# how the ECO stage and the check find them. Roles: the gates of a compare
# or a saturation (NAND, NOR, AOI/OAI, XOR/XNOR), a two-way select (AO22
# with an inverter on its select), three scan flops of the design's own
# types (a field with an enable takes the select as a hold loop, or the
# clock gate), a clock gate, and buffers and inverters of two drives.
#
# The roles named *slvt* repeat a compare and select kit and two flops in
# SLVT at x1 drive or more, because a metal change cannot change a
# threshold and a change in LVT xp5 gates that closes at 909 ps misses at
# 833 ps. The spare check finds them by that name. Their inverter and
# buffer fill the end of row 0, and the rest take row 2.
set spare_cells {
  {flop_a      SDFHx1_ASAP7_75t_R   0}
  {flop_b      SDFHx1_ASAP7_75t_R   0}
  {icg         ICGx1_ASAP7_75t_L    0}
  {tie_lo      TIELOx1_ASAP7_75t_L  0}
  {nand_a      NAND2xp5_ASAP7_75t_L 0}
  {nand_b      NAND2xp5_ASAP7_75t_L 0}
  {nor_a       NOR2xp67_ASAP7_75t_L 0}
  {nor_b       NOR2xp67_ASAP7_75t_L 0}
  {flop_c      SDFHx2_ASAP7_75t_L   1}
  {xor         XOR2xp5_ASAP7_75t_L  1}
  {xnor        XNOR2xp5_ASAP7_75t_L 1}
  {sel         AO22x1_ASAP7_75t_L   1}
  {aoi21       AOI21xp5_ASAP7_75t_L 1}
  {oai21       OAI21xp5_ASAP7_75t_L 1}
  {aoi22       AOI22xp5_ASAP7_75t_L 1}
  {oai22       OAI22xp5_ASAP7_75t_L 1}
  {inv_a       INVx1_ASAP7_75t_L    1}
  {inv_b       INVx1_ASAP7_75t_L    1}
  {inv_x4      INVx4_ASAP7_75t_L    1}
  {buf_x2      BUFx2_ASAP7_75t_L    1}
  {buf_x4      BUFx4_ASAP7_75t_L    1}
  {tie_hi      TIEHIx1_ASAP7_75t_L  1}
  {inv_slvt    INVx2_ASAP7_75t_SL   0}
  {buf_slvt    BUFx2_ASAP7_75t_SL   0}
  {nand_slvt   NAND2x1_ASAP7_75t_SL 2}
  {nor_slvt    NOR2x1_ASAP7_75t_SL  2}
  {aoi21_slvt  AOI21x1_ASAP7_75t_SL 2}
  {oai21_slvt  OAI21x1_ASAP7_75t_SL 2}
  {xor_slvt    XOR2x1_ASAP7_75t_SL  2}
  {sel_slvt    AO22x1_ASAP7_75t_SL  2}
  {flop_slvt_a SDFHx1_ASAP7_75t_SL  2}
  {flop_slvt_b SDFHx1_ASAP7_75t_SL  2}
}

# Inputs of these roles go to the cluster's tie-high cell, all others to
# its tie-low cell, so that each tie cell drives about half the inputs.
set tie_high_roles {
  nand_a nand_b aoi21 aoi22 sel xor buf_x2 buf_x4
  nand_slvt aoi21_slvt sel_slvt xor_slvt buf_slvt
}

# Flops hang on the core_clk net, so the tree builder balances them with
# the design's registers and a metal change that uses one needs no change
# of the tree. The clock gate's CLK is tied low: using it means routing its
# GCLK to the registers that it gates, which is a change of the tree anyway.
set spare_clock_net core_clk

# Planning bound: a grid point lies at most this far (Manhattan, um) from
# the centre of a cluster, inside the check's 30 um, so that legal
# placement and a cell's own size stay inside the limit.
set plan_pitch 26.0
set plan_bound 26.0

# ============================================================================
# Sites
# ============================================================================
set cluster_rows [expr {[tcl::mathfunc::max {*}[lmap entry $spare_cells {lindex $entry 2}]] + 1}]
set masters {}
set row_width [lrepeat $cluster_rows 0]
foreach entry $spare_cells {
  lassign $entry role name row
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no master $name"
  }
  dict set masters $role $master
  lset row_width $row [expr {[lindex $row_width $row] + [$master getWidth]}]
}
set cluster_w [tcl::mathfunc::max {*}$row_width]

set first_row [lindex [$block getRows] 0]
set site_w [[$first_row getSite] getWidth]
set row_h  [[$first_row getSite] getHeight]
set cluster_w [expr {int(ceil($cluster_w / double($site_w))) * $site_w}]

# Row segments keyed by their y: {x0 x1 orient origin_x}
set segments [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  lassign [$row getOrigin] ox oy
  dict lappend segments $oy [list [$box xMin] [$box xMax] [$row getOrient] $ox]
}

# Occupied spans in each row: taps and end caps, and spares as they come.
set occupied [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE" ||
      [$inst getPlacementStatus] eq "UNPLACED"} {
    continue
  }
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}

# Free spans of the row at y, inside its segments and outside any occupant
proc free_spans {y} {
  upvar #0 segments segments occupied occupied
  set spans {}
  if {![dict exists $segments $y]} {
    return {}
  }
  set taken [expr {[dict exists $occupied $y] ? [lsort -integer -index 0 [dict get $occupied $y]] : {}}]
  foreach segment [dict get $segments $y] {
    lassign $segment x0 x1
    set cursor $x0
    foreach span $taken {
      lassign $span a b
      if {$b <= $cursor || $a >= $x1} {
        continue
      }
      if {$a > $cursor} {
        lappend spans [list $cursor $a [lindex $segment 3]]
      }
      set cursor [expr {max($cursor, $b)}]
    }
    if {$cursor < $x1} {
      lappend spans [list $cursor $x1 [lindex $segment 3]]
    }
  }
  return $spans
}

# Free spans of the rows y and above that all cluster_rows rows share, on
# the site grid of the row at y
proc shared_spans {y} {
  upvar #0 cluster_rows cluster_rows row_h row_h
  set spans [free_spans $y]
  for {set k 1} {$k < $cluster_rows && $spans ne ""} {incr k} {
    set upper [free_spans [expr {$y + $k * $row_h}]]
    set shared {}
    foreach lower $spans {
      lassign $lower l0 l1 origin
      foreach span $upper {
        lassign $span u0 u1
        set a [expr {max($l0, $u0)}]
        set b [expr {min($l1, $u1)}]
        if {$a < $b} {
          lappend shared [list $a $b $origin]
        }
      }
    }
    set spans $shared
  }
  return $spans
}

# Lowest-cost legal place for a cluster whose centre is wanted at (tx, ty):
# cluster_rows rows from y up, an x on the site grid where all are free.
set row_ys [lsort -integer [dict keys $segments]]
proc find_place {tx ty} {
  upvar #0 row_ys row_ys row_h row_h cluster_w cluster_w site_w site_w cluster_rows cluster_rows
  set best ""
  set best_cost ""
  foreach y $row_ys {
    set dy [expr {abs($y + $cluster_rows * $row_h / 2 - $ty)}]
    if {$best_cost ne "" && $dy >= $best_cost} {
      continue
    }
    foreach span [shared_spans $y] {
      lassign $span a b origin
      # first site at or after a, on the row's site grid
      set a [expr {$origin + int(ceil(($a - $origin) / double($site_w))) * $site_w}]
      if {$b - $a < $cluster_w} {
        continue
      }
      set x [expr {round(($tx - $cluster_w / 2.0 - $origin) / double($site_w)) * $site_w + $origin}]
      set x [expr {min(max($x, $a), $b - $cluster_w)}]
      set x [expr {$a + (($x - $a) / $site_w) * $site_w}]
      set cost [expr {$dy + abs($x + $cluster_w / 2.0 - $tx)}]
      if {$best_cost eq "" || $cost < $best_cost} {
        set best_cost $cost
        set best [list $x $y]
      }
    }
  }
  return $best
}

# ============================================================================
# Grid
# ============================================================================
# A staggered grid: points (i, j) with i + j even, pitch plan_pitch, so that
# a point of the open core is at most plan_pitch (Manhattan) from one. A
# point that falls on a macro goes to the nearest free rows.
set core [$block getCoreArea]
set cx0 [$core xMin]
set cy0 [$core yMin]
set cx1 [$core xMax]
set cy1 [$core yMax]
set pitch [expr {round($plan_pitch * $dbu)}]
set bound [expr {round($plan_bound * $dbu)}]
set nx [expr {int(ceil(($cx1 - $cx0) / double($pitch)))}]
set ny [expr {int(ceil(($cy1 - $cy0) / double($pitch)))}]
set gx0 [expr {$cx0 + (($cx1 - $cx0) - ($nx - 1) * $pitch) / 2}]
set gy0 [expr {$cy0 + (($cy1 - $cy0) - ($ny - 1) * $pitch) / 2}]

set cluster_places {}
set cluster_centres {}
proc add_cluster {tx ty} {
  upvar #0 cluster_places cluster_places cluster_centres cluster_centres occupied occupied \
    cluster_w cluster_w row_h row_h cluster_rows cluster_rows
  set place [find_place $tx $ty]
  if {$place eq ""} {
    error "spares: no $cluster_rows free rows for a cluster near ($tx, $ty)"
  }
  lassign $place x y
  for {set k 0} {$k < $cluster_rows} {incr k} {
    dict lappend occupied [expr {$y + $k * $row_h}] [list $x [expr {$x + $cluster_w}]]
  }
  lappend cluster_places $place
  lappend cluster_centres [list [expr {$x + $cluster_w / 2}] [expr {$y + $cluster_rows * $row_h / 2}]]
}

for {set j 0} {$j < $ny} {incr j} {
  for {set i 0} {$i < $nx} {incr i} {
    if {($i + $j) % 2 == 0} {
      add_cluster [expr {$gx0 + $i * $pitch}] [expr {$gy0 + $j * $pitch}]
    }
  }
}
set grid_clusters [llength $cluster_places]

# Coverage: sample the rows every 4 rows and 1 um; a sample beyond the bound
# gets a cluster of its own, the worst first, until none is left.
proc nearest {x y} {
  upvar #0 cluster_centres cluster_centres
  set best ""
  foreach centre $cluster_centres {
    lassign $centre cx cy
    set d [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$best eq "" || $d < $best} {
      set best $d
    }
  }
  return $best
}
set step [expr {$dbu}]
while {1} {
  set worst -1
  set worst_at {}
  for {set k 0} {$k < [llength $row_ys]} {incr k 4} {
    set y [expr {[lindex $row_ys $k] + $row_h / 2}]
    foreach segment [dict get $segments [lindex $row_ys $k]] {
      lassign $segment x0 x1
      for {set x $x0} {$x <= $x1} {incr x $step} {
        set d [nearest $x $y]
        if {$d > $worst} {
          set worst $d
          set worst_at [list $x $y]
        }
      }
    }
  }
  if {$worst <= $bound} {
    break
  }
  add_cluster {*}$worst_at
}
puts [format "spares: %d clusters on the grid, %d added for coverage, worst sampled distance %.1f um" \
  $grid_clusters [expr {[llength $cluster_places] - $grid_clusters}] [expr {$worst / double($dbu)}]]

# ============================================================================
# Instances
# ============================================================================
# Clusters are numbered from the south-west, row by row, so that the names
# follow the place and not the order of the search.
set order [lsort -command {apply {{a b} {
  lassign $a ax ay
  lassign $b bx by
  if {$ay != $by} { return [expr {$ay < $by ? -1 : 1}] }
  return [expr {$ax < $bx ? -1 : ($ax > $bx ? 1 : 0)}]
}}} $cluster_places]

set clock_net [$block findNet $spare_clock_net]
if {$clock_net eq "NULL"} {
  error "spares: no net $spare_clock_net"
}
set plan [open [file join $reports_dir spares_plan.tsv] w]
puts $plan "# generated by flow/tomcod_csi/spares.tcl; do not edit"
puts $plan "cluster\tinstance\tmaster\tx_um\ty_um\torient"
set spare_area 0.0
set spare_count 0
set cluster 0
foreach place $order {
  lassign $place x y
  set prefix [format "spare_%02d" $cluster]
  set lo [odb::dbNet_create $block ${prefix}_lo]
  set hi [odb::dbNet_create $block ${prefix}_hi]
  set cursor [lrepeat $cluster_rows $x]
  foreach entry $spare_cells {
    lassign $entry role name row
    set master [dict get $masters $role]
    set inst [odb::dbInst_create $block $master ${prefix}_$role]
    set row_y [expr {$y + $row * $row_h}]
    set orient [lindex [dict get $segments $row_y] 0 2]
    $inst setOrient $orient
    $inst setLocation [lindex $cursor $row] $row_y
    $inst setPlacementStatus LOCKED
    lset cursor $row [expr {[lindex $cursor $row] + [$master getWidth]}]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [$mterm getName]
      if {$role eq "tie_lo" && $pin eq "L"} {
        $iterm connect $lo
      } elseif {$role eq "tie_hi" && $pin eq "H"} {
        $iterm connect $hi
      } elseif {[$mterm getIoType] ne "INPUT"} {
        continue
      } elseif {[string match flop_* $role] && $pin eq "CLK"} {
        $iterm connect $clock_net
      } elseif {$role in $tie_high_roles} {
        $iterm connect $hi
      } else {
        $iterm connect $lo
      }
    }
    # Flops stay free of dont_touch, which stops the tree builder.
    if {![string match flop_* $role]} {
      $inst setDoNotTouch 1
    }
    set spare_area [expr {$spare_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    incr spare_count
    puts $plan [format "%s\t%s\t%s\t%.3f\t%.3f\t%s" $prefix [$inst getName] $name \
      [expr {[lindex $cursor $row] / double($dbu) - [$master getWidth] / double($dbu)}] \
      [expr {$row_y / double($dbu)}] $orient]
  }
  # Nets last: a dont_touch net takes no new connection.
  $lo setDoNotTouch 1
  $hi setDoNotTouch 1
  incr cluster
}
close $plan
global_connect
puts [format "spares: %d clusters, %d cells, %.1f um2" $cluster $spare_count $spare_area]
