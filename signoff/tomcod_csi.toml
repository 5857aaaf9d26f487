# ============================================================================
# tomcod_csi.toml : sign-off configuration of the flat block
# ============================================================================
include = ["signoff/tomcod_csi.limits.toml", "signoff/tomcod_csi.power.toml"]
design = "design.json"

[files]
synth = "build/tomcod_csi/1_synth.v"
def   = "build/tomcod_csi/6_final.def"
gds   = "build/tomcod_csi/6_final.gds"

# ============================================================================
# Macros
# ============================================================================
# Kit macros, simulated by the project's own models.
[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.sv"]

[[macro]]
name  = "fakeram7_64x21"
model = ["tb/models/fakeram7_64x21.sv"]

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/tomcod_csi.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tomcod_csi.shift.sdc"]

# ============================================================================
# Scan
# ============================================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the functional flops after the floorplan and the chains are stitched after global placement; scan_out is tied low in the RTL"

# ============================================================================
# Crossings
# ============================================================================
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "reg_rst_n"]
modes  = ["func"]
reason = "each reset is asynchronous at its port and enters only its own two-stage synchronizer (csi_reset_sync)"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "reg_rst_n"]
modes  = ["shift"]
reason = "in shift the synchronizer flops are links of the scan chains, so their first stage also feeds the next chain flop; the reset is held inactive by the tester while shifting"
