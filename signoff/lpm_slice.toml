include = "signoff/lpm_slice.limits.toml"
name = "lpm_slice-$variant"
design = "designs/lpm_slice.json"

[vars]
variant = "base"

[files]
synth = "build/lpm_slice/synth/lpm_slice.v"
def = "build/lpm_slice/$variant/final.def"
gds = "build/lpm_slice/$variant/final.gds"

[[macro]]
name = "fakeram_256x128"

[[mode]]
name = "func"
sdc = ["constraints/lpm_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lpm_slice.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and chains are stitched after global placement"
