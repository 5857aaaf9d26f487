# ============================================================================
# swap.tcl : replace every flop by its ASAP7 scan flop
# ============================================================================

# Sourced after the floorplan. DFFHQNx<n> becomes SDFHx<n> of the same
# threshold. SDFH has only QN, so a DFFHQx4 (Q output) becomes SDFHx4 with
# an inverter behind it. Scan inputs stay open until stitch.tcl links the
# chains, and every scan enable is tied to the scan_en port.

set block  [ord::get_db_block]
set db     [ord::get_db]

set scan_en_net [[$block findBTerm scan_en] getNet]
if {$scan_en_net eq "NULL" || $scan_en_net eq ""} {
  set scan_en_net [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_en_net
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    return ""
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  return $net
}

set swapped   0
set inverted  0
set unchanged {}
foreach inst [$block getInsts] {
  set old_master [[$inst getMaster] getName]
  if {![regexp {^DFFH(QN?)(x[0-9]+)_ASAP7_75t_(L|R|SL)$} $old_master -> output drive vt]} {
    if {[regexp {^(DFF|SDF|DHL|DLL)} $old_master] && ![regexp {^SDFH} $old_master]} {
      lappend unchanged "[$inst getName] $old_master"
    }
    continue
  }
  set name      [$inst getName]
  set new_name  SDFH${drive}_ASAP7_75t_$vt
  set new_master [$db findMaster $new_name]
  if {$new_master eq "NULL"} {
    error "swap: no master $new_name for $name"
  }
  set d_net   [pin_net $inst D]
  set clk_net [pin_net $inst CLK]
  set out_net [pin_net $inst $output]
  set status  [$inst getPlacementStatus]
  set location [$inst getLocation]
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $new_master $name]
  if {$d_net ne ""}   { [$flop findITerm D]   connect $d_net }
  if {$clk_net ne ""} { [$flop findITerm CLK] connect $clk_net }
  [$flop findITerm SE] connect $scan_en_net

  # Q-output flops keep their polarity through an inverter
  if {$output eq "Q" && $out_net ne ""} {
    set inverse [odb::dbNet_create $block ${name}_qn]
    [$flop findITerm QN] connect $inverse
    set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_$vt] ${name}_q_inverter]
    [$inverter findITerm A] connect $inverse
    [$inverter findITerm Y] connect $out_net
    incr inverted
  } elseif {$out_net ne ""} {
    [$flop findITerm QN] connect $out_net
  }
  if {$status ne "NONE" && $status ne "UNPLACED"} {
    $flop setLocation {*}$location
    $flop setPlacementStatus PLACED
  }
  incr swapped
}

# A flop of another kind would leave a hole in the chains
if {[llength $unchanged] > 0} {
  error "swap: [llength $unchanged] sequential cells have no scan twin, first [lindex $unchanged 0]"
}
puts "swap: $swapped flops replaced by SDFH, $inverted of them with an output inverter"
