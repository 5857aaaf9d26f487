# ============================================================================
# tomcod_csi.shift.sdc : scan shift mode constraints
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================
# The tester drives one shift clock into both clock ports.
create_clock -name scan_clk -period 10000 [get_ports {core_clk reg_clk}]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ============================================================================
# Test enable
# ============================================================================
# Sign-off holds the shift enable high in this mode, which also opens every
# clock gate through its test input.
if {[info exists ::env(SIGNOFF_MODE)]} { set_case_analysis 1 [get_ports scan_en] }

source constraints/tomcod_csi.common.sdc

# ============================================================================
# Port budgets
# ============================================================================
source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]

set clocked_inputs [get_ports {ch_valid ch_data* ch_last rpt_ready
                               s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb*
                               s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready
                               scan_en scan_in*}]
set_input_delay  {*}$scan_outside -max 3000 $clocked_inputs
set_input_delay  {*}$scan_outside -min 0    $clocked_inputs
set_output_delay {*}$scan_outside -max 3000 [all_outputs]
set_output_delay {*}$scan_outside -min 0    [all_outputs]
