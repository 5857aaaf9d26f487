# ============================================================================
# abstract.tcl : LEF abstract and netlists of the routed block
# ============================================================================
source [file join [file dirname [info script]] load.tcl]

# Abstract
# Signal wires fill M2 to M7 and the grid reaches M9, so every occupied
# layer is blocked over the whole die and the top routes nothing across the
# block. Signal pins stay at the edges and the supply pins on the top layer.
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF).part
view_commit $::env(VIEW_LEF)

# Netlists
# Fill, decap and tap cells carry no logic and stand in the physical
# netlist only. Tie cells drive constants and stay in both.
set physical {}
foreach cell [concat $::setup(fillers) $::setup(tap_cell)] {
  foreach flavour $::setup(flavours) {
    regsub {_ASAP7_75t_[A-Z]+$} $cell _ASAP7_75t_$flavour flavoured
    if {[[ord::get_db] findMaster $flavoured] ne "NULL"} {
      lappend physical $flavoured
    }
  }
}
write_verilog -remove_cells [lsort -unique $physical] $::env(VIEW_NETLIST).part
view_commit $::env(VIEW_NETLIST)
write_verilog -include_pwr_gnd $::env(VIEW_PHYSICAL_NETLIST).part
view_commit $::env(VIEW_PHYSICAL_NETLIST)
