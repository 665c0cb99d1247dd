# The bump feed points of each revision are written by the floorplan (flow/lpm_top/bumps.tcl) and
# committed beside this file; [[rebuilt]] holds the copy to the one just built.
include = ["signoff/lpm_top.limits.toml", "signoff/lpm_top-$variant.power.toml"]
name = "lpm_top-$variant"
design = "designs/lpm_top.json"
related_clocks = [["clk", "aclk"]]

[vars]
variant = "base"

[files]
synth = "build/lpm_top/synth/lpm_top.v"
def = "build/orfs/results/asap7/lpm_top/$variant/6_final.def"
gds = "build/orfs/results/asap7/lpm_top/$variant/6_final.gds"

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
built = "build/orfs/results/asap7/lpm_top/$variant/power_sources.toml"
