# ============================================================================
# tomcod_csi_eco.toml : sign-off configuration of the metal ECO
# ============================================================================
# Release 1.2 is release 1.1's base layers with a metal-only change
# (eco/pair_done.eco). It is judged with the block's limits and modes, on
# the patched RTL, and held to the release 1.1 layout by [frozen].
include = ["signoff/tomcod_csi.limits.toml", "signoff/tomcod_csi.power.toml", "signoff/tomcod_csi.common.toml"]
name    = "tomcod_csi_eco"
design  = "build/eco/src/design.json"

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
# The change moves pins between nets and routes the touched nets again on
# the signal layers (M2 to M7). The supply straps above them stay.
[frozen]
start  = "$base/6_final.def"
keep   = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["M8", "M9", "V7", "V8"]
reason = "a metal-only change on the routed layout of release 1.1: cells, taps, fill, tree and pins stay"

# ============================================================================
# Bounds of the change
# ============================================================================
# No cell may be added, removed, moved or resized, and the router may draw
# again only the 45 nets that the change file touches.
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
max    = 45
