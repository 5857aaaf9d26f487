# ============================================================================
# tomcod_csi_1200.toml : sign-off configuration of the 1.2 GHz speed grade
# ============================================================================
# The layout is built and closed for this configuration (Makefile, FLOW_CONFIG);
# the product's configuration judges the same files.
include = ["signoff/tomcod_csi_1200.limits.toml", "signoff/tomcod_csi.power.toml", "signoff/tomcod_csi.common.toml"]
# The grade's design file: design.json with the grade's clocks (core_clk
# 0.833 ns, reg_clk 1.666 ns), written by flow/design_clocks.py and checked
# against design.json by make check-designs. The bench takes +period_ns from
# its first clock, and the power check takes reg_clk's period from it.
design = "designs/tomcod_csi_1200.json"

[vars]
out   = "build/tomcod_csi"
# The layout judged: 6_final, or 6_1_eco after the ECO stage (-D layout=6_1_eco)
layout = "6_final"

[files]
synth = "$out/1_synth.v"
def   = "$out/$layout.def"
gds   = "$out/$layout.gds"

# ============================================================================
# Modes
# ============================================================================
# The grade's core_clk at 833 ps and reg_clk at 1,666 ps: the core period in
# ps for the constraints (constraints/tomcod_csi.period.sdc)
[[mode]]
name = "func"
sdc  = ["constraints/tomcod_csi.func.sdc"]
vars = { CORE_PERIOD_PS = "833" }

[[mode]]
name = "shift"
sdc  = ["constraints/tomcod_csi.shift.sdc"]
vars = { CORE_PERIOD_PS = "833" }
