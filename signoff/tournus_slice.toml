include = "signoff/tournus_slice.limits.toml"
design = "designs/tournus_slice.json"

# build folder, which a run in another folder overrides with -D
[vars]
slice_work = "build/flow_slice"

[files]
synth = "$slice_work/results/asap7/tournus_slice/base/1_2_yosys.v"
odb = "$slice_work/results/asap7/tournus_slice/base/6_final.odb"
gds = "$slice_work/results/asap7/tournus_slice/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tournus_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tournus_slice.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/tournus_slice.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location in the layout"

[power]
workload = "test=workload"
# the power virus: every port a hit each cycle with misses and moves, as the workload run marks it
from_ns = "power_from_ns"
to_ns = "power_to_ns"

# port budgets of the slice, derived in constraints/tournus_slice.sdc from the
# top's 400 ps and 450 ps at its own pins and the one-cycle spine hop
[[timing.port]]
name = "rp_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "spine_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.60]
output_ns = [0.0, 0.60]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["capture"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
