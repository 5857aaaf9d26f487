# ============================================================================
# pins.tcl : port placement of tomcod_csi by edge
# ============================================================================

# Positions follow the macros that floorplan.tcl placed: the channel input
# runs between the two channel stores, the report beside the accumulator
# and the register port east of the covariance wall. Distances are along
# the edge from the die's lower or left corner, in microns.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_w [expr {[$die xMax] / double($dbu)}]
set die_h [expr {[$die yMax] / double($dbu)}]

proc macro_boxes {master_name} {
  set boxes {}
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                          [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  return [lsort -real -index 1 $boxes]
}

# Channel input
# West edge, in the gap between the south and the north channel store.
lassign [macro_boxes fakeram_256x64] south_store north_store
set channel_from [expr {[lindex $south_store 3] + 1.0}]
set channel_to   [expr {[lindex $north_store 1] - 1.0}]
set_io_pin_constraint -pin_names {ch_valid ch_ready ch_data* ch_last} \
  -region left:$channel_from-$channel_to

# Report
# East edge, just north of the accumulator in the middle of that edge.
set accumulator [lindex [macro_boxes fakeram7_64x21] 0]
set report_from [expr {[lindex $accumulator 3] + 1.0}]
set report_to   [expr {$report_from + 24.0}]
set_io_pin_constraint -pin_names {rpt_valid rpt_ready rpt_data*} \
  -region right:$report_from-$report_to

# Registers and interrupt
# South edge, from 10 um east of the covariance wall over 90 um, where the
# register file and the sequencer sit.
set wall_east 0.0
foreach box [macro_boxes fakeram7_2048x39] {
  set wall_east [expr {max($wall_east, [lindex $box 2])}]
}
set axi_from [expr {$wall_east + 10.0}]
set axi_to   [expr {$axi_from + 90.0}]
set_io_pin_constraint -pin_names {s_axi_* irq} -region bottom:$axi_from-$axi_to

# Clocks and resets
# Southwest corner on the south edge, west of the covariance wall and under
# no macro, next to the reset synchronizers.
set_io_pin_constraint -pin_names {core_clk reg_clk core_rst_n reg_rst_n} -region bottom:3-12

# Test
# North edge. The chains are cut from west to east (stitch.tcl), so chain
# i owns one sixteenth of the width and both of its pins stand at the
# middle of that stretch, 1 um apart. scan_en sits at the middle of the edge.
set chain_count 16
set m5_pitch    0.048
set m5_offset   0.012
proc m5_track {x} {
  global m5_pitch m5_offset
  return [expr {$m5_offset + round(($x - $m5_offset) / $m5_pitch) * $m5_pitch}]
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set middle [expr {($chain + 0.5) * $die_w / $chain_count}]
  place_pin -pin_name scan_in\[$chain\]  -layer M5 -location [list [m5_track [expr {$middle - 0.5}]] $die_h] \
    -force_to_die_boundary
  place_pin -pin_name scan_out\[$chain\] -layer M5 -location [list [m5_track [expr {$middle + 0.5}]] $die_h] \
    -force_to_die_boundary
}
place_pin -pin_name scan_en -layer M5 -location [list [m5_track [expr {$die_w / 2.0}]] $die_h] \
  -force_to_die_boundary

# Six tracks between pins keep the 131 channel pins from packing at the ends
# of their stretch, where their wires would take every M4 track.
place_pins \
  -hor_layers       M4 \
  -ver_layers       M5 \
  -corner_avoidance 2 \
  -min_distance     6 -min_distance_in_tracks
