# ============================================================================
# tomcod_csi.func.sdc : functional mode constraints
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================
# The core period is the configuration's: each sign-off configuration sets
# CORE_PERIOD_PS in its own mode tables (909 for the 1.1 GHz product, 833
# for the 1.2 GHz grade), and the flow sets it from the configuration that
# the layout is built for (common file).
source constraints/tomcod_csi.period.sdc
create_clock -name core_clk -period $core_period [get_ports core_clk]

# The register clock is divided by two outside the block and arrives in
# phase with the core clock on its own port.
create_generated_clock -name reg_clk -source [get_ports core_clk] -divide_by 2 [get_ports reg_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ============================================================================
# Test enable
# ============================================================================
# Sign-off holds the shift enable low in this mode. The flow leaves it free,
# so that the scan paths between flops get hold repair at this clock.
if {[info exists ::env(SIGNOFF_MODE)]} { set_case_analysis 0 [get_ports scan_en] }

source constraints/tomcod_csi.common.sdc

# ============================================================================
# Port budgets
# ============================================================================
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside  [at_mean_arrival reg_clk]

# Channel input (west edge)
set channel_inputs  [get_ports {ch_valid ch_data* ch_last}]
set channel_outputs [get_ports ch_ready]
set_input_delay  {*}$core_outside -max 360 $channel_inputs
set_input_delay  {*}$core_outside -min 0   $channel_inputs
set_output_delay {*}$core_outside -max 450 $channel_outputs
set_output_delay {*}$core_outside -min 0   $channel_outputs

# Report (east edge)
set report_inputs  [get_ports rpt_ready]
set report_outputs [get_ports {rpt_valid rpt_data*}]
set_input_delay  {*}$core_outside -max 360 $report_inputs
set_input_delay  {*}$core_outside -min 0   $report_inputs
set_output_delay {*}$core_outside -max 450 $report_outputs
set_output_delay {*}$core_outside -min 0   $report_outputs

# AXI4-Lite registers and interrupt (south edge)
set register_inputs [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb*
                                s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready}]
set register_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp*
                                 s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp* irq}]
set_input_delay  {*}$reg_outside -max 730 $register_inputs
set_input_delay  {*}$reg_outside -min 0   $register_inputs
set_output_delay {*}$reg_outside -max 730 $register_outputs
set_output_delay {*}$reg_outside -min 0   $register_outputs

# Test ports (north edge)
set test_inputs  [get_ports {scan_en scan_in*}]
set test_outputs [get_ports scan_out*]
set_input_delay  {*}$core_outside -max 360 $test_inputs
set_input_delay  {*}$core_outside -min 0   $test_inputs
set_output_delay {*}$core_outside -max 450 $test_outputs
set_output_delay {*}$core_outside -min 0   $test_outputs
