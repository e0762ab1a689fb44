include = ["signoff/tournus.limits.toml", "signoff/tournus.sources.toml"]
design = "eco/designs/tournus.json"

# build folders, which a run in another folder overrides with -D
[vars]
slice_work = "build/flow_slice"
slice_views = "build/eco/slice_views"
top_work = "build/flow_top"

[files]
synth = "build/eco/synth_top/results/asap7/tournus/base/1_2_yosys.v"
odb = "$top_work/results/asap7/tournus/eco/6_final.odb"
gds = "$top_work/results/asap7/tournus/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tournus.sdc", "constraints/tournus_eco.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tournus.sdc", "constraints/tournus_eco.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/tournus.sdc", "constraints/tournus_eco.sdc"]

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
gds = "$slice_work/results/asap7/tournus_slice/eco/6_final.gds"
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

# version 1.2 is a functional ECO on the final 1.0 top
# (flow/eco/functional.mk), against the slice's 1.2 views
[frozen]
start = "$top_work/results/asap7/tournus/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "_13038_", "_08657_", "_08556_", "_08545_", "_08537_", "_08526_",
  "_08514_", "_08503_", "_08489_", "_08481_", "_08469_", "_08455_",
  "_08646_", "_08448_", "_08441_", "_08434_", "_08427_", "_08420_",
  "_08411_", "_08402_", "_08395_", "_08387_", "_08379_", "_08634_",
  "_08366_", "_13046_", "_08623_", "_08613_", "_08603_", "_08593_",
  "_08585_", "_08577_", "_08565_", "_13007_", "_13011_", "_12772_",
  "_12777_", "_13036_", "place4612", "_13037_", "_08647_", "_08656_",
  "_08546_", "_08555_", "_08538_", "place4062", "_08536_", "_08525_",
  "_08504_", "hold6230", "_08490_", "wire6027", "_08482_", "_08488_",
  "_08470_", "_08480_", "_08457_", "_08468_", "_08454_", "_08635_",
  "hold6225", "_08447_", "_08440_", "_08433_", "_08426_", "_08419_",
  "_08410_", "_08401_", "_08394_", "_08386_", "_08378_", "_08624_",
  "hold6223", "_08365_", "_13045_", "_08614_", "hold6227", "_08612_",
  "_08602_", "_08586_", "place4060", "_08578_", "place4061", "_08576_",
  "_08557_", "_08564_", "_13006_", "_13010_", "_12771_", "_12776_",
  "_13035_", "place4286", "place4107", "wire6337", "_08648_", "_08655_",
  "_08547_", "_08554_", "_08544_", "_08535_", "_08524_", "_08512_",
  "wire6028", "wire5491", "_08487_", "wire5489", "_08479_", "wire5487",
  "hold6232", "_08453_", "_08645_", "_08446_", "_08439_", "_08432_",
  "_08425_", "_08418_", "_08409_", "_08400_", "_08393_", "_08385_",
  "_08377_", "_08633_", "_08364_", "_13044_", "_08622_", "_08611_",
  "_08601_", "_08592_", "_08584_", "place4106", "_08575_", "_08558_",
  "_08563_", "_13001_", "_13005_", "_12770_", "_12775_", "_13032_",
  "_13034_", "_13031_", "_08650_", "_08651_", "_08652_", "_08654_",
  "hold6233", "_08550_", "_08553_", "wire6104", "_08543_", "_08533_",
  "_08534_", "_08330_", "_08522_", "_08523_", "_08506_", "hold6229",
  "_08502_", "wire5492", "_08485_", "_08486_", "wire5490", "_08476_",
  "_08478_", "wire5488", "_08467_", "_08449_", "_08452_", "wire6102",
  "_08636_", "_08644_", "place4108", "_08442_", "_08445_", "_08435_",
  "_08438_", "_08428_", "_08431_", "wire5451", "_08424_", "wire5453",
  "_08417_", "_08404_", "_08408_", "wire5455", "_08399_", "_08388_",
  "_08392_", "_08380_", "_08384_", "_08367_", "_08376_", "wire6100",
  "_08625_", "hold6222", "_08328_", "_08363_", "wire5448", "_13043_",
  "_08615_", "_08621_", "_08609_", "_08610_", "_08599_", "_08600_",
  "_08591_", "wire6096", "_08583_", "wire6094", "_08566_", "_08574_",
  "_08559_", "_08560_", "_08561_", "_08562_", "_13004_", "_12768_",
  "_12769_", "_13033_", "_08549_", "_08551_", "_08552_", "load_slew6105",
  "_08542_", "_08527_", "_08529_", "_08530_", "_08531_", "_08532_",
  "_08515_", "_08516_", "_08517_", "_08518_", "_08521_", "wire6335",
  "_08511_", "wire6333", "_08501_", "_08483_", "_08484_", "_08474_",
  "_08475_", "_08466_", "_08450_", "_08451_", "wire6103", "hold6224",
  "_08639_", "_08643_", "_08325_", "wire5485", "_08443_", "_08444_",
  "wire5483", "_08436_", "_08437_", "wire5481", "_08429_", "_08430_",
  "wire5452", "_08422_", "_08423_", "wire5454", "_08414_", "_08416_",
  "wire5479", "_08405_", "_08407_", "wire5456", "_08397_", "_08398_",
  "wire5477", "_08390_", "_08391_", "wire5475", "_08382_", "_08383_",
  "wire5473", "_08372_", "_08375_", "wire6101", "_08632_", "wire5471",
  "_08353_", "_08362_", "wire5449", "_13041_", "_13042_", "hold6226",
  "_08617_", "_08620_", "_08604_", "_08605_", "_08606_", "_08607_",
  "_08608_", "wire6331", "_08594_", "_08595_", "_08596_", "_08597_",
  "_08598_", "wire6098", "_08587_", "_08590_", "load_slew6097", "_08579_",
  "_08582_", "wire6095", "_08507_", "_08567_", "_08568_", "_08569_",
  "_08573_", "_13003_", "_08539_", "_08540_", "_08541_", "place4161",
  "place4157", "_08510_", "load_slew6334", "_08491_", "_08500_", "hold6231",
  "_08464_", "_08465_", "_08638_", "_08641_", "_08642_", "_08313_",
  "wire5486", "place4124", "wire5484", "_08357_", "wire5482", "_08421_",
  "_08413_", "wire5480", "_08396_", "wire5478", "wire5476", "wire5474",
  "hold6221", "place4160", "_08628_", "_08631_", "wire5472", "_13040_",
  "_08616_", "_08618_", "_08619_", "wire6099", "_08588_", "_08589_",
  "_08580_", "_08581_", "place4163", "place4125", "place4159", "_08572_",
  "_13002_", "_08519_", "hold6228", "_08508_", "_08509_", "_08495_",
  "_08499_", "place4123", "_08461_", "place4162", "_08627_", "_08477_",
  "_08629_", "_08630_", "_08548_", "place4127", "place4158", "place4126",
  "_08345_", "place4164", "_08355_", "_08471_", "place4122", "_08360_",
  "_08356_", "place4198", "_08324_", "_08492_", "_08351_", "_08344_",
  "_08334_", "_08348_", "_08354_", "_08339_", "_08496_", "_08350_",
  "_08336_", "_08359_", "_08323_", "place4199", "_08322_", "_08347_",
  "place4435", "_08341_", "_08319_", "_08320_", "_08321_", "_08338_",
  "_08340_"
]
reason = "the register block's read data, response and slice-window registers take the patched cones, and the buffers of the twelve gated handshake ports take the reset gates, so the 1.0 gates that only their old cones read are removed (build/flow_top/results/asap7/tournus/eco/eco_changes.tsv lists them)"

# the ECO's own figures; slack may be up to 5 ps worse than the 1.0
# sign-off's (setup +54.3 ps, hold +9.7 ps, runs/signoff.csv)
[[goal]]
figure = "cells_added"

[[goal]]
figure = "cells_removed"

[[goal]]
figure = "nets_rerouted"

[[goal]]
figure = "setup_slack_ns"
min = 0.0493

[[goal]]
figure = "hold_slack_ns"
min = 0.0047
