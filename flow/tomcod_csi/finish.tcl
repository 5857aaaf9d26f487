# ============================================================================
# finish.tcl : fill, final views and GDS of tomcod_csi
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set base  [file join $::flow(out) $::flow(stage)]

# The flow reads the constraints with the tree flagged (FLOW_CLOCK_TREE).
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
  error "[file tail [info script]]: the constraints were read without the clock tree flagged"
}

# ============================================================================
# Fill
# ============================================================================
# Taps stay where the floorplan put them, and fill closes every gap of
# every row. The placer wants fill of each threshold that stands in a row,
# so each listed filler is taken in every flavour of the set-up.
set fillers {}
foreach filler $::setup(fillers) {
  foreach flavour $::setup(flavours) {
    regsub {_ASAP7_75t_[A-Z]+$} $filler _ASAP7_75t_$flavour flavoured
    if {[[ord::get_db] findMaster $flavoured] ne "NULL"} {
      lappend fillers $flavoured
    }
  }
}
remove_fillers
filler_placement [lsort -unique $fillers]
check_placement

set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + ([$box xMax] - [$box xMin]) * double([$box yMax] - [$box yMin])}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
  }
}
set open_area [expr {($row_area - $cell_area) / ($dbu * $dbu)}]
puts [format "finish: %.3f um2 of the rows left open" $open_area]
if {$open_area > 0.01} {
  error "finish: fill left [format %.3f $open_area] um2 of the rows open"
}

# ============================================================================
# Views
# ============================================================================
flow_connect_supplies
write_def     $base.def
write_verilog $base.v

# GDS from the DEF, with the kit's cell layouts and the platform's layer
# map. The kit ships no layout for the fakeram macros, which stay empty.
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

# Extracted wires, kept as the block's SPEF
extract_parasitics -ext_model_file $::setup(extraction_rules)
write_spef [file join $::flow(out) $::flow(stage).spef]
read_spef  [file join $::flow(out) $::flow(stage).spef]
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
