include = "signoff/gunwale_hsr.limits.toml"
design = "design.json"
# About 100,000 cells after layout, so every tool gets three times its usual time.
patience = 3

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are stitched into chains after global placement"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from its aclk flops to its clk flops"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "every AXI4-Lite response is OKAY"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "address bits 1:0 are ignored, since every register is a 32-bit word"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]",
  "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[3]"]
reason = "no writable register has a bit above 23"

[[allow]]
what = "unread_input"
names = ["tri_data[378]", "tri_data[379]", "tri_data[380]", "tri_data[381]", "tri_data[382]", "tri_data[383]",
  "tri_data[384]", "tri_data[385]", "tri_data[386]", "tri_data[387]", "tri_data[388]", "tri_data[389]",
  "tri_data[390]", "tri_data[391]", "tri_data[392]", "tri_data[393]", "tri_data[394]", "tri_data[395]",
  "tri_data[396]", "tri_data[397]", "tri_data[398]", "tri_data[399]"]
reason = "descriptor bits 399:378 are reserved"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "aresetn"]
reason = "each reset is asserted asynchronously outside the block and taken through its own two-flop synchronizer"

# PORT BUDGETS IN SHIFT MODE AND ON SCAN PORTS
[[timing.port]]
name = ["tri_*"]
modes = ["shift"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = ["quad_*"]
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["kill_*"]
modes = ["shift"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["s_axi_*"]
modes = ["shift"]
input_ns = [0.0, 0.900]
output_ns = [0.0, 0.900]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
