# ============================================================================
# tomcod_csi_1200_eco.toml : sign-off configuration of a metal ECO at the grade
# ============================================================================
# A metal-only change on the base layers of release 3.0, judged at the 1.2
# GHz grade on the patched sources of the metal stage's copy (make eco-src),
# whose grade design file (build/eco/src/designs/tomcod_csi_1200.json) the
# copy's design.json gives with the grade's clocks (flow/design_clocks.py).
# As committed it bounds the empty change (tests/cases/metal_none.eco): no
# cell and no net may change. A real change sets its own net bound.
include = ["signoff/tomcod_csi_1200.limits.toml", "signoff/tomcod_csi.power.toml", "signoff/tomcod_csi.common.toml"]
name    = "tomcod_csi_1200_eco"
design  = "build/eco/src/designs/tomcod_csi_1200.json"

[vars]
out   = "build/eco/tomcod_csi"
synth = "build/eco/synth"
base  = "build/tomcod_csi"

[files]
synth = "$synth/1_synth.v"
def   = "$out/7_metal.def"
gds   = "$out/7_metal.gds"

# ============================================================================
# Frozen base layers
# ============================================================================
# A change moves pins between nets and routes the touched nets again on the
# signal layers (M2 to M7). The supply straps above them stay.
[frozen]
start  = "$base/6_final.def"
keep   = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["M8", "M9", "V7", "V8"]
reason = "a metal-only change on the routed base layers: cells, taps, fill, tree and pins stay"

# ============================================================================
# Bounds of the change
# ============================================================================
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 0

# ============================================================================
# Modes
# ============================================================================
# The grade's core_clk at 833 ps and reg_clk at 1,666 ps
[[mode]]
name = "func"
sdc  = ["constraints/tomcod_csi.func.sdc"]
vars = { CORE_PERIOD_PS = "833" }

[[mode]]
name = "shift"
sdc  = ["constraints/tomcod_csi.shift.sdc"]
vars = { CORE_PERIOD_PS = "833" }
