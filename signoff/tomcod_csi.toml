# ============================================================================
# tomcod_csi.toml : sign-off configuration of the 1.1 GHz product
# ============================================================================
include = ["signoff/tomcod_csi.limits.toml", "signoff/tomcod_csi.power.toml", "signoff/tomcod_csi.common.toml"]
design = "design.json"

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
# The product's core_clk at 909 ps and reg_clk at 1,818 ps: the core period
# in ps for the constraints (constraints/tomcod_csi.period.sdc)
[[mode]]
name = "func"
sdc  = ["constraints/tomcod_csi.func.sdc"]
vars = { CORE_PERIOD_PS = "909" }

[[mode]]
name = "shift"
sdc  = ["constraints/tomcod_csi.shift.sdc"]
vars = { CORE_PERIOD_PS = "909" }
