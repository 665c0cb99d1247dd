include = "signoff/lpm_top.limits.toml"
name = "lpm_top-$variant"
design = "designs/lpm_top.json"
related_clocks = [["clk", "aclk"]]

[vars]
variant = "base"

[files]
synth = "build/lpm_top/synth/lpm_top.v"
def = "build/lpm_top/$variant/final.def"
gds = "build/lpm_top/$variant/final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "lpm_slice"
lef = "build/lpm_slice/$variant/views/lpm_slice.lef"
gds = "build/lpm_slice/$variant/final.gds"
lib = { slow = "build/lpm_slice/$variant/views/lpm_slice_ss.lib", typical = "build/lpm_slice/$variant/views/lpm_slice_tt.lib", fast = "build/lpm_slice/$variant/views/lpm_slice_ff.lib" }
report = "build/signoff/lpm_slice-$variant/report.json"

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
