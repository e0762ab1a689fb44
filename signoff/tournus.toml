include = ["signoff/tournus.limits.toml", "signoff/tournus.sources.toml"]
design = "designs/tournus.json"

# build folders, which a run in another folder overrides with -D
[vars]
slice_work = "build/flow_slice"
slice_views = "build/flow_slice/views"
top_work = "build/flow_top"

[files]
synth = "$top_work/results/asap7/tournus/base/1_2_yosys.v"
odb = "$top_work/results/asap7/tournus/base/6_final.odb"
gds = "$top_work/results/asap7/tournus/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tournus.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tournus.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/tournus.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/macros/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

[[macro]]
name = "tournus_slice"
lef = "$slice_views/tournus_slice.lef"
gds = "$slice_work/results/asap7/tournus_slice/base/6_final.gds"
lib = { slow = "$slice_views/tournus_slice_slow.lib", typical = "$slice_views/tournus_slice_typ.lib", fast = "$slice_views/tournus_slice_fast.lib" }

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "responses are OKAY (0) or SLVERR (2) only, so bit 0 is always 0"

[[allow]]
what = "unread_input"
names = ["s_axil_wstrb"]
reason = "the write strobes are ignored: every write writes the whole register"

[[allow]]
what = "latch"
names = ["scan_lockup_latch_*"]
reason = "lockup latch of scan chain 4 where it passes from the clk flops to the axil_clk flops; transparent while clk is low, it holds the last clk bit for half a shift cycle"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in[4]", "scan_out[4]"]
stage = "layout"
reason = "the top's own chain is stitched by location in the layout"

[power]
workload = "test=workload"
# the power virus: every port a hit each cycle with misses and moves, as the workload run marks it
from_ns = "power_from_ns"
to_ns = "power_to_ns"
