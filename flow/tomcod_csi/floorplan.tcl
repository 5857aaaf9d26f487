# ============================================================================
# floorplan.tcl : outline, rows, tracks, macros and taps of tomcod_csi
# ============================================================================

# The design, its libraries, its SDC and the set-up (::setup) are loaded
# by the flow before this file is sourced. Sizes are in microns.

set block     [ord::get_db_block]
set dbu       [$block getDbUnitsPerMicron]
set site_name $::setup(site)
set site      ""
foreach lib [[ord::get_db] getLibs] {
  if {$site eq ""} {
    set site [$lib findSite $site_name]
  }
}
set site_w    [expr {[$site getWidth]  / double($dbu)}]
set row_h     [expr {[$site getHeight] / double($dbu)}]

proc um_to_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# Macros sorted by name, so that the first of a pair is point A
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -dictionary -command {apply {{a b} {
    string compare [$a getName] [$b getName]
  }}} $found]
}

# ============================================================================
# Cell area
# ============================================================================

# Standard-cell area is the Liberty area of every cell in the netlist. Each
# flop is counted at the area of the scan flop that replaces it after the
# floorplan, because the core must hold the scan netlist.
set cell_area  0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    continue
  }
  set ref [$master getName]
  if {[regexp {^DFFHQN?(x[0-9]+)_ASAP7_75t_(.*)$} $ref -> drive vt]} {
    set ref SDFH${drive}_ASAP7_75t_$vt
    incr flop_count
  }
  if {![info exists lib_area($ref)]} {
    set lib_cell [lindex [get_lib_cells */$ref] 0]
    if {$lib_cell eq ""} {
      error "floorplan: no Liberty cell for $ref"
    }
    set lib_area($ref) [get_property $lib_cell area]
  }
  set cell_area [expr {$cell_area + $lib_area($ref)}]
}

# ============================================================================
# Outline
# ============================================================================

# The die is 1.6 times as wide as it is tall, with the core 2.16 um (8 rows,
# 40 sites) inside it on every side, so that the rows and the macro pin
# tracks share the die origin.
set aspect      1.6
set core_margin 2.16
set target_utilization 0.53

# Taps and end caps come to about one cell per tap distance of each row,
# under 1 % of the core, and are counted in.
set tap_master [[ord::get_db] findMaster $::setup(tap_cell)]
set tap_area   [expr {[$tap_master getWidth] * [$tap_master getHeight] / double($dbu * $dbu)}]
set tap_area_per_row_um [expr {$tap_area / $::setup(tap_distance)}]

# Core height at the target utilization, solved from
# (aspect * (height + 2 margin) - 2 margin) * height = area
# with area = (cells + macros) / utilization.
set needed_area [expr {($cell_area + $macro_area) / $target_utilization}]
set b [expr {($aspect - 1.0) * 2.0 * $core_margin}]
set core_h_for_target [expr {(-$b + sqrt($b * $b + 4.0 * $aspect * $needed_area)) / (2.0 * $aspect)}]

# A covariance store (fakeram7_2048x39) stands upright and flush with the
# south core edge, so the core is at least as tall as the tallest macro.
# It is never turned by 90 degrees, because FinFET poly keeps one direction
# and the macro's M4 supply stripes would then run along the M5 straps.
set tallest_macro 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set tallest_macro [expr {max($tallest_macro, [$master getHeight] / double($dbu))}]
  }
}
set core_rows_min [expr {int([snap_up $tallest_macro $row_h] / $row_h + 0.5)}]
set core_rows     [expr {max($core_rows_min, int(ceil($core_h_for_target / $row_h - 1e-9)))}]
set core_h        [expr {$core_rows * $row_h}]
set die_h         [expr {$core_h + 2 * $core_margin}]
set die_w         [expr {round($aspect * $die_h * 1000.0) / 1000.0}]
set core_sites    [expr {int(floor(($die_w - 2 * $core_margin) / $site_w + 1e-9))}]
set core_w        [expr {$core_sites * $site_w}]
set core_area     [expr {$core_w * $core_h}]
set start_utilization [expr {($cell_area + $macro_area + $tap_area_per_row_um * $core_w * $core_rows) / $core_area}]

puts [format "floorplan: cells %.1f um2 (%d flops at scan area), macros %.1f um2" $cell_area $flop_count $macro_area]
puts [format "floorplan: core for %.0f%% would be %.2f um tall, the tallest macro needs %d rows" \
  [expr {$target_utilization * 100}] $core_h_for_target $core_rows_min]
puts [format "floorplan: die %.3f x %.3f, core %.3f x %.3f (%d rows), utilization %.1f%%" \
  $die_w $die_h $core_w $core_h $core_rows [expr {$start_utilization * 100}]]

initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_w $die_h] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_w}] [expr {$core_margin + $core_h}]]

# ============================================================================
# Tracks
# ============================================================================

source $::setup(tracks)

# ============================================================================
# Macros
# ============================================================================

# Every macro has its pins on its west edge on M4 in R0, so MY faces them
# east. Macro y positions are kept on the 0.048 um M4 track pitch, which
# puts every macro pin on a track, and x positions on the site grid unless
# the macro is flush with the east edge.
set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_margin + $core_w}]
set core_y1 [expr {$core_margin + $core_h}]
set pin_step 0.048

proc place_fixed {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [um_to_dbu $x] [um_to_dbu $y]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  puts [format "floorplan: %-34s %-17s %-2s (%8.3f %8.3f) to (%8.3f %8.3f)" \
    [$inst getName] [[$inst getMaster] getName] $orient \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

set channel_stores   [macros_of fakeram_256x64]
set beam_banks       [macros_of fakeram7_128x64]
set covariance_stores [macros_of fakeram7_2048x39]
set accumulators     [macros_of fakeram7_64x21]
if {[llength $channel_stores] != 2 || [llength $beam_banks] != 4 ||
    [llength $covariance_stores] != 2 || [llength $accumulators] != 1} {
  error "floorplan: expected 2, 4, 2 and 1 macros, found [llength $channel_stores],\
    [llength $beam_banks], [llength $covariance_stores] and [llength $accumulators]"
}

# Covariance wall
# Both stores stand flush with the south edge, centred on one third of the
# core width. Store A is mirrored so that the two pin edges face each other
# across a 25 um channel, which holds their address, control and read
# registers.
set covariance_channel 25.0
lassign [macro_size [lindex $covariance_stores 0]] cov_w cov_h
set wall_w [expr {2 * $cov_w + $covariance_channel}]
set wall_x0 [expr {$core_x0 + [snap_down [expr {$core_w / 3.0 - $wall_w / 2.0}] $site_w]}]
set wall_x1 [expr {$wall_x0 + $wall_w}]
place_fixed [lindex $covariance_stores 0] $wall_x0 $core_y0 MY
place_fixed [lindex $covariance_stores 1] [expr {$wall_x1 - $cov_w}] $core_y0 R0

# Beam banks
# One column against the east face of the wall, which has no pins, centred
# on the core height, pins facing east to the lanes. The banks stand apart
# because abutted banks put a top pin of one against the bottom
# pin of the next, which broke M4 spacing at the shared edge. The gap is a
# whole number of M4 pin steps, so every pin stays on its track, and lies
# inside the macro halo, so it makes no short row.
lassign [macro_size [lindex $beam_banks 0]] bank_w bank_h
set bank_gap [expr {20 * $pin_step}]
set bank_pitch [expr {$bank_h + $bank_gap}]
set bank_y [expr {$core_y0 + [snap_down [expr {($core_h - 4 * $bank_pitch) / 2.0}] $pin_step]}]
foreach bank $beam_banks {
  place_fixed $bank $wall_x1 $bank_y MY
  set bank_y [expr {$bank_y + $bank_pitch}]
}

# Channel stores
# Flush with the west edge, one south and one north of the channel input
# pins, which take the middle 40 um of that edge. Pins face east to ingest.
set channel_pin_span 40.0
lassign [macro_size [lindex $channel_stores 0]] store_w store_h
set store_gap 2.0
set south_store_y [expr {$core_y0 + [snap_down [expr {$core_h / 2.0 - $channel_pin_span / 2.0 - $store_gap - $store_h}] $pin_step]}]
set north_store_y [expr {$core_y0 + [snap_up [expr {$core_h / 2.0 + $channel_pin_span / 2.0 + $store_gap}] $pin_step]}]
place_fixed [lindex $channel_stores 0] $core_x0 $south_store_y MY
place_fixed [lindex $channel_stores 1] $core_x0 $north_store_y MY

# Accumulator
# Flush with the east edge, just south of the report pins in the middle of
# that edge, pins facing west to select.
set report_pin_span 24.0
lassign [macro_size [lindex $accumulators 0]] acc_w acc_h
set acc_y [expr {$core_y0 + [snap_down [expr {$core_h / 2.0 - $report_pin_span / 2.0 - $store_gap - $acc_h}] $pin_step]}]
place_fixed [lindex $accumulators 0] [expr {$core_x1 - $acc_w}] $acc_y R0

# ============================================================================
# Rows and taps
# ============================================================================

# Rows stop 2 um short of every macro. Each macro is flush with a core edge,
# abuts another or leaves at least 14 um, because a shorter row piece gets
# no tap. Tapcell drops any piece that still gets none.
set macro_halo 2.0
tapcell \
  -distance       $::setup(tap_distance) \
  -tapcell_master $::setup(tap_cell) \
  -endcap_master  $::setup(tap_cell) \
  -halo_width_x   $macro_halo \
  -halo_width_y   $macro_halo

# Placement halo
# The same 2 um around each macro is recorded on the instance, so that the
# DEF carries it and later checks can hold the cells out of it.
foreach inst [concat $channel_stores $beam_banks $covariance_stores $accumulators] {
  set halo [um_to_dbu $macro_halo]
  odb::dbBox_create $inst $halo $halo $halo $halo
}

set tap_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    incr tap_count
  }
}
puts "floorplan: [llength [$block getRows]] rows, $tap_count taps"
