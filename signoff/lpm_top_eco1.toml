# ECO 1 of release 1.1 on the routed top of release 1.0, one file for both revisions
# (-D variant=base or narrow). The design reads the patched copies in build/eco1/ (make eco1-sources).
include = ["signoff/lpm_top_eco1.limits.toml", "signoff/lpm_top-$variant.power.toml"]
name = "lpm_top_eco1-$variant"
design = "designs/lpm_top_eco1.json"
related_clocks = [["clk", "aclk"]]

[vars]
variant = "base"

[files]
synth = "build/eco1/synth/lpm_top.v"
def = "build/eco1/orfs/results/asap7/lpm_top/$variant/6_final.def"
gds = "build/eco1/orfs/results/asap7/lpm_top/$variant/6_final.gds"

# FROZEN
# The start is the routed database of release 1.0 of the same revision, which make rebuilds from the
# frozen RTL and scripts.
[frozen]
start = "build/orfs/results/asap7/lpm_top/$variant/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

# ECO TARGETS
# From the count of the logic that the change needs (Emblica-LPM plan, ECO 1), 95 cells when the
# ceiling was set and 105 at the end, with room for repair's buffers on the eight new slice resets and
# for hold pads.
[[goal]]
figure = "cells_added"
max = 180

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "lpm_slice"
lef = "build/orfs/results/asap7/lpm_slice/base/views/lpm_slice.lef"
gds = "build/orfs/results/asap7/lpm_slice/base/6_final.gds"
lib = { slow = "build/orfs/results/asap7/lpm_slice/base/views/lpm_slice_ss.lib", typical = "build/orfs/results/asap7/lpm_slice/base/views/lpm_slice_tt.lib", fast = "build/orfs/results/asap7/lpm_slice/base/views/lpm_slice_ff.lib" }
report = "build/signoff/lpm_slice/report.json"

[[mode]]
name = "func"
sdc = ["constraints/lpm_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lpm_top.shift.sdc"]
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and chains are stitched after global placement"

# SHIFT MODE PORT BUDGETS
# The specification gives only the scan ports a shift budget; every other port gets the same 3 ns of the 10 ns cycle.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY (00) and SLVERR (10), so bit 0 of every response is 0"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch that the stitch puts in scan chain 18 where it passes from clk to aclk flip-flops; it is open while clk is low, so the aclk flip-flop after it takes a new bit only half a shift period after the clk edge"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "the registers are 32-bit words; address bits 1:0 are ignored and the write strobes select the bytes"

[[rebuilt]]
committed = "signoff/lpm_top-$variant.power.toml"
built = "build/eco1/orfs/results/asap7/lpm_top/$variant/power_sources.toml"
