include = "signoff/tournus_slice.limits.toml"
design = "eco/designs/tournus_slice.json"

# build folder, which a run in another folder overrides with -D
[vars]
slice_work = "build/flow_slice"

[files]
synth = "build/eco/synth_slice/results/asap7/tournus_slice/base/1_2_yosys.v"
odb = "$slice_work/results/asap7/tournus_slice/eco/6_final.odb"
gds = "$slice_work/results/asap7/tournus_slice/eco/6_final.gds"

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

# version 1.2 is a functional ECO on the final 1.0 slice
# (flow/eco/functional.mk): the 1.0 cells stay in place and the tree
# changes only by the count's registers
[frozen]
start = "$slice_work/results/asap7/tournus_slice/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_registers.fault_count*", "place5075", "place5080", "_30323_", "place5081", "_30315_",
  "_30310_", "_30306_", "place5076", "_30372_", "_30367_", "_30362_",
  "place5077", "_30352_", "place5078", "place5079", "_30336_", "_30382_",
  "_30328_", "_30321_", "_30322_", "_30319_", "_30312_", "_30314_",
  "_30308_", "_30309_", "_30303_", "_30305_", "_30377_", "_30370_",
  "_30371_", "_30365_", "_30366_", "_30360_", "_30361_", "_30357_",
  "_30350_", "_30351_", "_30345_", "_30341_", "_30333_", "_30335_",
  "_30380_", "_30381_", "_30325_", "_30326_", "_30320_", "_30317_",
  "_30318_", "_30311_", "_30307_", "_30302_", "_30375_", "_30376_",
  "_30369_", "_30364_", "_30359_", "_30355_", "_30356_", "_30346_",
  "_30348_", "_30349_", "_30343_", "_30344_", "_30339_", "_30340_",
  "_30330_", "_30332_", "_30379_", "_30324_", "_30316_", "_30374_",
  "_30368_", "_30363_", "_30358_", "_30354_", "_30347_", "_30342_",
  "_30338_", "_30331_", "_30378_", "_30373_", "_30353_", "_30337_",
]
reason = "the 16 registers of FAULT_COUNT are new sinks of clknet_leaf_12_clk_regs, a leaf of the ungated register tree beside them; the read mux of spine_cfg_rdata[15:0] is replaced by the patched one, so the 1.0 gates that only it read are removed (build/flow_slice/results/asap7/tournus_slice/eco/eco_changes.tsv lists them)"

# the ECO's own figures; slack may be up to 5 ps worse than the 1.0
# sign-off's (setup +27.5 ps, hold +3.8 ps, runs/signoff.csv)
[[goal]]
figure = "cells_added"

[[goal]]
figure = "cells_removed"

[[goal]]
figure = "nets_rerouted"

[[goal]]
figure = "setup_slack_ns"
min = 0.0225

[[goal]]
figure = "hold_slack_ns"
min = -0.0013
