# ============================================================================
# tomcod_csi.common.toml : macros, modes, scan and netlist allowances
# ============================================================================
# Included by both configurations of the block (the 1.1 GHz product and the
# 1.2 GHz grade) and by a metal ECO's, which judge the same design. The mode
# tables stand in each configuration's own file, since they set the core
# period and an included file cannot be overridden.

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

# ============================================================================
# Structure
# ============================================================================
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between the core_clk and reg_clk trees"

[[allow]]
what   = "constant_output"
names  = ["rpt_data[37]", "rpt_data[38]", "rpt_data[39]", "rpt_data[40]", "rpt_data[41]", "rpt_data[42]", "rpt_data[43]", "rpt_data[44]", "rpt_data[45]", "rpt_data[46]", "rpt_data[47]", "s_axi_bresp", "s_axi_rresp"]
reason = "report bits 47 to 37 are zero in the report format, and every AXI4-Lite response is OKAY"

[[allow]]
what   = "unread_input"
names  = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_wdata[4]", "s_axi_wdata[5]", "s_axi_wdata[6]", "s_axi_wdata[7]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "registers are word aligned, and no register holds a field in write data bits 31 to 16 or 7 to 4"
