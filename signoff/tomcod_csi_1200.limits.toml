# Tomcod-CSI 1.2 GHz speed grade: the requirements' limits with the func clocks
# at 833 ps and 1,666 ps. Periods and port budgets name their mode.
kind = "block"
kit = "asap7"
cells = 96000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_128x64 = 1.0
macro_mw.fakeram_256x64 = 1.5
macro_mw.fakeram7_2048x39 = 3.0
macro_mw.fakeram7_64x21 = 0.5

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 1.666
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = ["ch_*", "rpt_*"]
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["s_axi_*", "irq"]
modes = ["func"]
input_ns = [0.0, 0.730]
output_ns = [0.0, 0.730]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

[[goal]]
figure = "bench_subband_cycles"
max = 22600

# Outline fixed at RTL freeze: the smallest 1.6:1 die whose core holds the
# 166.6 um covariance store upright (618 rows, 273.888 x 171.180 um). The 53%
# starting utilization gives a core 163.6 um tall, which cannot hold it.
[[goal]]
figure = "die_area_um2"
max = 46885

# Time per subband at the grade's core clock: 22,600 cycles at 0.833 ns.
[[goal]]
figure = "subband_time_ns"
value = "bench_subband_cycles * period_ns"
max = 18826
