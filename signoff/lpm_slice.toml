include = "signoff/lpm_slice.limits.toml"
name = "lpm_slice"
design = "designs/lpm_slice.json"

[files]
synth = "build/lpm_slice/synth/lpm_slice.v"
def = "build/orfs/results/asap7/lpm_slice/base/6_final.def"
gds = "build/orfs/results/asap7/lpm_slice/base/6_final.gds"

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

# PORT BUDGETS
# The slice's share of the top's budgets, derived in the plan (Timing budget): the top's port delay, its port
# buffer and the top wire to each slice edge count as outside. The least delays are the earliest arrival and
# the hold requirement that either top gives each port group at FF, less a margin (plan, Recovery, Port budgets).
[[timing.port]]
name = "key*"
modes = ["func"]
input_ns = [-0.025, 0.560]
output_ns = [0.030, 0.560]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "res_*"
modes = ["func"]
output_ns = [-0.015, 0.250]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "upd_*"
modes = ["func"]
input_ns = [0.035, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rb_word*"
modes = ["func"]
input_ns = [0.055, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rb_d*"
modes = ["func"]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "err_*"
modes = ["func"]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.650]
output_ns = [0.0, 0.650]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# The clocks keep their edges in shift, so the least delays are those of func.
[[timing.port]]
name = "key*"
modes = ["shift"]
input_ns = [-0.025, 3.0]
output_ns = [0.030, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "res_*"
modes = ["shift"]
output_ns = [-0.015, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "upd_*"
modes = ["shift"]
input_ns = [0.035, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rb_word*"
modes = ["shift"]
input_ns = [0.055, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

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
names = ["err_target[3]"]
reason = "err_target carries the 4-bit target code of the update bus; parity errors come only from targets 0 to 7, so bit 3 is always 0"

[[extra_bench]]
top = "lpm_slice_tb"
files = ["tb/lpm_slice_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]
