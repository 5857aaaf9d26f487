# ============================================================================
# tomcod_csi.common.sdc : drivers, loads, derates and resets of both modes
# ============================================================================

# ============================================================================
# Drivers and loads
# ============================================================================
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# ============================================================================
# Derates
# ============================================================================
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64 */fakeram7_2048x39 */fakeram7_64x21}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64 */fakeram7_2048x39 */fakeram7_64x21}]

# ============================================================================
# Resets
# ============================================================================
set resets [get_ports {core_rst_n reg_rst_n}]

# Both resets are asynchronous at the port and feed only the first stage of
# their two-stage synchronizers, so the path is bounded to one core period
# of the configuration (CORE_PERIOD_PS, in both modes) from the pin rather
# than timed against a clock edge.
source constraints/tomcod_csi.period.sdc
set_max_delay $core_period -ignore_clock_latency -from $resets

# An asynchronous input has no hold relation to any clock edge, and the
# synchronizer settles whatever the first stage samples.
set_false_path -hold -from $resets
