# ============================================================================
# tomcod_csi.toml : sign-off configuration of the flat block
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
