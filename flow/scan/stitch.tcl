# ============================================================================
# stitch.tcl : 16 scan chains linked by placement
# ============================================================================

# Sourced after the first global placement, on the scan flops of swap.tcl.
# The flops are dealt into 16 strips from west to east with equal counts.
# Each chain runs down the west half of its strip and back up the east
# half, so that it starts and ends at its pins on the north edge. Every
# SDFH output is QN, so each chain inverts once per flop.

set block   [ord::get_db_block]
set db      [ord::get_db]
set dbu     [$block getDbUnitsPerMicron]
set chain_count 16

set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set output_master [$db findMaster BUFx2_ASAP7_75t_L]

proc iterm_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  return $net
}

# Clock domain of a flop: the port its clock pin is traced back to,
# through clock gates, buffers and inverters.
proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return "undriven:[$net getName]"
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set net [iterm_net $driver CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [iterm_net $driver A]
    } else {
      return "$master:[$driver getName]"
    }
    if {$net eq ""} {
      return "open:[$driver getName]"
    }
  }
  return "deep:[$net getName]"
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

# The scan flop whose D the given flop drives, through buffers or inverters
proc second_stage {inst} {
  set todo [list [iterm_net $inst QN]]
  while {[llength $todo] > 0} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    if {$net eq ""} {
      continue
    }
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^SDFH} $master] && $pin eq "D"} {
        return $load
      }
      if {[regexp {^(BUF|INV|HB)} $master] && $pin eq "A"} {
        lappend todo [iterm_net $load Y]
      }
    }
  }
  return NULL
}

proc signal_loads {inst} {
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
      incr count
    }
  }
  return $count
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ============================================================================
# Scan flops and their domains
# ============================================================================

set flops {}
foreach inst [$block getInsts] {
  if {![regexp {^SDFH} [[$inst getMaster] getName]]} {
    continue
  }
  # Spare flops (flow/tomcod_csi/spares.tcl) stay out of the chains: their
  # D, SE and SI are tied, and the chains keep the released length.
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    error "stitch: [$inst getName] is already stitched"
  }
  set clock_net [iterm_net $inst CLK]
  if {$clock_net eq ""} {
    error "stitch: [$inst getName] has no clock"
  }
  set domain($inst) [clock_root $clock_net]
  if {![regexp {^(core_clk|reg_clk)$} $domain($inst)]} {
    error "stitch: clock of [$inst getName] traces to $domain($inst)"
  }
  lassign [centre $inst] x y
  lappend flops [list $inst $x $y]
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  error "stitch: only $flop_count scan flops"
}

# ============================================================================
# Order by location
# ============================================================================

set by_x [lsort -integer -index 1 $flops]
set order {}
for {set strip 0} {$strip < $chain_count} {incr strip} {
  set first [expr {($strip * $flop_count) / $chain_count}]
  set last  [expr {(($strip + 1) * $flop_count) / $chain_count - 1}]
  set members [lrange $by_x $first $last]
  set half [expr {[llength $members] / 2}]
  set west [lsort -integer -decreasing -index 2 [lrange $members 0 [expr {$half - 1}]]]
  set east [lsort -integer -index 2 [lrange $members $half end]]
  foreach item [concat $west $east] {
    lappend order [lindex $item 0]
  }
}

# A synchronizer's first stage moves to just ahead of its second stage, so
# that its output reaches nothing but that stage and never ends a chain.
foreach inst $order {
  set name [$inst getName]
  if {![string match *sync_stage1* $name]} {
    continue
  }
  set partner [$block findInst [string map {sync_stage1 sync_stage2} $name]]
  if {$partner eq "NULL"} {
    set partner [second_stage $inst]
  }
  if {$partner eq "NULL"} {
    error "stitch: no second stage for $name"
  }
  set order [lsearch -all -inline -not -exact $order $inst]
  set at [lsearch -exact $order $partner]
  set order [linsert $order $at $inst]
}

# Cut into chains of equal length. A cut that would leave a first stage at
# a chain's end moves by one flop, so lengths can differ by two.
set cuts {0}
for {set chain 1} {$chain < $chain_count} {incr chain} {
  set cut [expr {($chain * $flop_count) / $chain_count}]
  if {[string match *sync_stage1* [[lindex $order [expr {$cut - 1}]] getName]]} {
    incr cut -1
  }
  lappend cuts $cut
}
lappend cuts $flop_count

# ============================================================================
# Link
# ============================================================================

set lockup_count 0
set chain_lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lrange $order [lindex $cuts $chain] [expr {[lindex $cuts [expr {$chain + 1}]] - 1}]]
  lappend chain_lengths [llength $members]

  set previous ""
  set feed [port_net scan_in\[$chain\]]
  foreach inst $members {
    if {$previous ne "" && $domain($previous) ne $domain($inst)} {
      # Lockup latch, transparent while the launching clock is low, so the
      # bit crosses to the other tree half a cycle late.
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$lockup_count"]
      set latched [odb::dbNet_create $block "scan_lockup_${chain}_${lockup_count}_q"]
      [$latch findITerm D]   connect $feed
      [$latch findITerm CLK] connect [iterm_net $previous CLK]
      [$latch findITerm Q]   connect $latched
      $latch setLocation [[$inst getBBox] xMin] [[$inst getBBox] yMin]
      $latch setPlacementStatus PLACED
      set feed $latched
      incr lockup_count
    }
    [$inst findITerm SI] connect $feed
    set feed [iterm_net $inst QN]
    if {$feed eq ""} {
      set feed [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      [$inst findITerm QN] connect $feed
    }
    set previous $inst
  }

  # The RTL ties scan_out low. The tie goes, and a buffer drives the port
  # from the last flop, which keeps the port load off the functional net.
  set out_port [$block findBTerm scan_out\[$chain\]]
  set out_net [port_net scan_out\[$chain\]]
  if {[llength [$out_net getBTerms]] > 1} {
    $out_port disconnect
    set out_net [odb::dbNet_create $block "scan_out_${chain}_net"]
    $out_port connect $out_net
  }
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie [$iterm getInst]
      $iterm disconnect
      if {[signal_loads $tie] == 0} {
        odb::dbInst_destroy $tie
      }
    }
  }
  set buffer [odb::dbInst_create $block $output_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $out_net
  $buffer setLocation [[$previous getBBox] xMin] [[$previous getBBox] yMin]
  $buffer setPlacementStatus PLACED
}

# Record
set shortest [tcl::mathfunc::min {*}$chain_lengths]
set longest  [tcl::mathfunc::max {*}$chain_lengths]
puts "stitch: $flop_count flops in $chain_count chains of $shortest to $longest, $lockup_count lockup latches"
puts "stitch: chain lengths $chain_lengths"
if {$longest - $shortest > 2} {
  error "stitch: chains differ by [expr {$longest - $shortest}] flops"
}
