include = "signoff/lsg.limits.toml"
design = "design.json"
# the flat block holds 180,000 instances with fill, so every tool gets three times its usual time
patience = 3
# aclk is clk divided by two on the chip, with every aclk rising edge on a clk rising edge
related_clocks = [["aclk", "clk"]]

# the flow's build folder, which make signoff passes on
[vars]
build = "build"

[files]
synth = "$build/lsg/1_synth.v"
odb = "$build/lsg/6_final.odb"
gds = "$build/lsg/6_final.gds"

# sustained video of the workload run: the first pixel in at clk cycle 35814 to the last pixel out at cycle 53209.5
# (make check-power-window finds both edges on the RTL and fails if either moves by more than one clk period)
[power]
from_ns = 241171.476
to_ns = 358312.773

# release 1.1: at least 25% below release 1.0's 126.63 mW at typical in the same window (run power-01, release 1.0's
# final databases measured with this window)
[[goal]]
figure = "power_mw"
max = 94.97

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["flow/lsg_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/lsg_shift.sdc"]

# scan ports, against the tester's strobe; their limits leave the budget to the project
[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 2.0]

# in shift every port is timed against the tester's strobe at 50 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the scan ports stand in the RTL with their outputs tied low"

[[crossing]]
scheme = "reset"
from = ["rst_n", "aresetn"]
modes = ["func"]
reason = "outside pins, each released through the two-stage synchronizer of its domain"


[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "every register and memory word is 32 bits wide and word aligned, so the bus decodes address bits 13:2 and ignores bits 1:0"
