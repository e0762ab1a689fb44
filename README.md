# Tournus-SPC

Tournus-SPC is the stream-ID partition checker of a server I/O hub. It checks
every DMA request of four root ports against the domain of the stream that
issued it, at one request per cycle and port at 1.0 GHz, and lets software
move a stream to another domain while traffic runs. Four identical root-port
slices (`tournus_slice`, hardened once and placed four times) hold the context
cache, the window banks and the write tracker. The top (`tournus`) holds the
two-level context table with SECDED, the round-robin miss server, the move
sequencer and the AXI4-Lite register block. The design is built in ASAP7 with
OpenROAD-flow-scripts and the project's own Tcl hooks: 121,521 cells in the
final layouts of version 1.1 (four slices of 27,805 and 10,301 in the top)
and 19 SRAM macros.

![chip](runs/tournus.png)

The picture is the floorplan of the routed chip of the 1.0 release run, which
the 1.1 ECO keeps: the context-table column with its three SRAMs in the west,
the four slices in a row along the south edge, the top's logic in the band
above them, and the pins on the north, south and west edges.
`runs/tournus_slice.png` shows the slice, with its four window banks in two
columns and the logic in the channel between them, and
`runs/eco-1.1-slice.png` the slice of the 1.1 release run with the ECO's
254 new cells marked (`make eco-slice-picture`).

## Version 1.2 (signed off, not yet released)

Version 1.2 mends the reset of the handshake ports. In 1.0 and 1.1 the
assertion of `rst_n` reached `rpN_req_ready` five edges late and
`fabN_cpl_ready` four edges late, so requests and completions offered while
`rst_n` was low were taken and lost, and requests taken at the first edge
after a four-cycle pulse got no verdict. Version 1.2 is the 1.1 change and
this mend as one functional ECO on the final 1.0 databases
(`eco/tournus-1.2.patch`, built by `make signoff` on main). **Both levels of
1.2 give SIGNOFF PASS in their whole sign-off runs, built in a working
checkout, and again in `signoff run --release` from a clean checkout of
acef316 on that build. Its release run (`make signoff` from a clean checkout of b0088c5)
had not ended when this was written, so release 1.1 below stays the current
release until it has.**

| level | state | run |
|---|---|---|
| slice `tournus_slice` | **SIGNOFF PASS**, every figure equal to 1.1's: setup +26.9 ps at SS, hold +4.0 ps at FF, 27,805 cells, 254 added, 83 removed, 4,608 nets rerouted, IR 0.340% VDD and 0.295% VSS, 31.8 mW | `signoff run signoff/tournus_slice_eco.toml --record` on the slice's 1.2 ECO (`build/signoff/tournus_slice_eco`, 2026-12-25) |
| top `tournus` | **SIGNOFF PASS**: setup +53.2 / +149.0 / +196.1 ps and hold +24.5 / +16.5 / +9.1 ps at SS / TT / FF, within the ECO's goal of 5 ps below 1.0's +54.3 and +9.7 ps; 10,414 cells, 541 added, 409 removed, 1 resized, 2,475 nets rerouted; the reset paths from `rst_n` 116.7 ps or more inside their 0.5 ns bound at SS; IR 1.131% VDD and 1.292% VSS; 150.8 mW | `signoff run signoff/tournus_eco.toml --record` on the top's 1.2 ECO with the flow of bef59df and the `[frozen]` table of b0088c5 (`build/signoff/tournus_eco_r2`, 2026-12-26; `runs/eco-1.2-top.rst`) |
| own checks and hand-off | scan check, X-propagation and activity passed; `make eco-measure` MEASURE PASS (34 pass, 15 information only); `make eco-handoff` built every view of both levels into `build/handoff-1.2` | `make eco-signoff-top` and the runs named in `runs/eco-1.2-top.rst` |

The top's ECO puts each port gate at its port buffer and gives it its own
tap of `rst_n` at the pin and of the synchronized enable at its register,
each with repeaters at most 100 um apart along a way round the slices,
which obstruct every layer that the top routes on (`flow/eco/functional_eco.tcl`).
`runs/eco-1.2-top.png` shows the routed 1.2 top with the ECO's 541 new
cells marked (`make eco-top-picture`): the patched register block in the
band above the slices, and the repeaters down the channels between them.

What changes from 1.1 (`doc/interface.rst`, Resets; `doc/integration.rst`,
Resets and top budgets):

- `rpN_req_ready`, `rpN_vdt_valid` and `fabN_cpl_ready` are gated by
  `rst_n && core_sync_n` in the top. The pin takes them to 0 through logic,
  within 0.5 ns of its fall, and the synchronized reset keeps them 0 until
  the logic behind them has taken its reset. No ready is 1 at an edge with
  `rst_n` low or at the first edge after it rises, and no verdict of a
  request accepted before the fall leaves after the release. The path from
  the pin is a `set_max_delay` of 0.5 ns in `constraints/tournus_eco.sdc`,
  because the fall relates to no clock edge. The synchronizer's paths to
  those ports are false, since it changes only while `rst_n` or every gated
  output is 0, which an assertion in `tournus_reset` checks in every bench
  run (it fails on a two-cycle pulse).
- The bench holds every port to the stated reset and BIST figures with no
  grace of its own. `core_reset` adds `rst_n` in traffic with the
  controllers and the fabric still offering, and the four-cycle pulse with
  requests offered from the release. Both fail on the 1.1 RTL, and each new
  check fails on an RTL copy that breaks its figure (`tb/README.rst`).
- The top's timing models do not time the register bus (below, Hand-off
  views), and `flow/handoff/check_view.py` requires an arc on every pin that
  a view does not declare untimed.
- The specification's corrections and gaps in `doc/interface.rst` and
  `doc/integration.rst`, with no change of the design.
- Ports, pins, outlines, latency and throughput are those of 1.0 and 1.1,
  and `ID` still reads 0x5350_4302, since no register changed.

On main, `make signoff` builds 1.2: 1.0 of both levels from the sources,
the ECO of `eco/tournus-1.2.patch`, the sign-off runs of
`signoff/tournus_slice_eco.toml` and `signoff/tournus_eco.toml`, the own
checks and `build/handoff-1.2`. Release 1.1 is built by `make signoff` on
tag `v1.1` (66b0232), whose flow applies `eco/tournus-1.1.patch`; main keeps
that patch in `eco/`, outside its build and ci.

## Release 1.1

**Release 1.1 is the current release. Both levels of 1.1 are signed off.**
Version 1.1 is commit 66b0232, tag `v1.1`. `make signoff` ran whole from a
clean checkout of it (the release run, `runs/release-1.1.rst`): it built
1.0, made the ECO of both levels, and the 1.1 slice and the 1.1 top each gave
SIGNOFF PASS in their whole sign-off runs, and again in `signoff run
--release`; the project's own checks and the 1.1 hand-off passed.
`signoff/pending` is empty.

| | |
|---|---|
| version | 1.1, tag `v1.1`; `ID` reads 0x5350_4302 |
| commit | 66b0232 (the design, patch, flow and constraints that the release run built) |
| release run | `make signoff` from a clean checkout of 66b0232, 2026-12-25, 08:41 to 12:48 UTC, recorded in `runs/release-1.1.rst` |
| slice `tournus_slice` | **SIGNOFF PASS** in the release run (`--record`) and in `signoff run --release` |
| top `tournus` | **SIGNOFF PASS** in the release run (`--record`) and in `signoff run --release` |
| own checks | `make eco-scan-check`, `make eco-xprop` and `make eco-measure` passed on the 1.1 layouts |
| hand-off views | `make eco-handoff` built every view of both levels, with version 1.1 in each `MANIFEST.txt` (`build/handoff-1.1`, not committed) |

What changed from 1.0 (`doc/interface.rst` gives the registers, and
`doc/integration.rst` the 1.1 views):

- Slice register 6 (`0x1018 + 0x100 N`) is forwarded by the top's register
  block and is `FAULT_COUNT`: bits 15:0 count the verdicts of root port N
  with a cause other than 0, saturating at 0xFFFF; bits 31:16 read zero. A
  write of any value clears it, with OKAY. `rst_n` clears it; `axil_rst_n`,
  BIST and `CONTROL` bit 1 leave it alone. Register 7 stays unmapped
  (SLVERR). In 1.0 both were unmapped, which the 1.0 specification misstated
  as OKAY (the erratum in `doc/interface.rst`).
- `ID` reads 0x5350_4302 (1.0: 0x5350_4301).
- Ports, pins, outlines, latency and throughput are those of 1.0.
- The change is a functional ECO on the final 1.0 databases: the RTL and
  bench change is `eco/tournus-1.1.patch`, applied to a copy in
  `build/eco/src`; the ECO script (`flow/eco/functional.mk`) synthesizes the
  patched RTL, copies the changed registers' fan-in cones into the database,
  sweeps the dead gates, places only the new cells with the 1.0 cells locked
  and reroutes in place. The slice gained 254 cells and lost 83
  (4,608 nets rerouted), the top gained 427 and lost 408 (2,343
  nets rerouted). The 16 count registers of each slice are scan flops on its
  chain, so each slice's chain has 5,849 flops (1.0: 5,833).

How to build each version:

- 1.1: `make signoff` on tag `v1.1`. It rebuilds 1.0 of both
  levels from the sources, then the ECO, the sign-off runs of
  `signoff/tournus_slice_eco.toml` and `signoff/tournus_eco.toml`, the own
  checks and `build/handoff-1.1`. The release run took 4 h 07 min on this
  machine (`runs/release-1.1.rst`).
- 1.0: `make signoff-1.0` on main (the 1.0 sources, constraints and flow are
  unchanged), or `make signoff` on tag `v1.0`, which is how the 1.0 release
  run built it.

## Release 1.0

Release 1.0 is the previous release, commit 149b72b, tag `v1.0`. `make
signoff` ran whole from a clean checkout of it on 2026-12-24 (the release
run, `runs/release-1.0.rst`): the slice and the top each gave SIGNOFF PASS
in their whole sign-off runs and in `signoff run --release`, and the own
checks and the hand-off passed. Its figures stand in the 1.0 column below.

## Targets and results

Every 1.1 figure comes from the release run of 66b0232: the whole sign-off
run of each 1.1 level (`build/signoff/tournus_slice_eco`,
`build/signoff/tournus_eco`) and `make eco-measure` on the two 1.1 layouts
(`build/measure-1.1`). The 1.0 column is that of the release run of 149b72b
(`runs/release-1.0.rst`). The ECO's own goal, setup and hold at each corner
at most 5 ps below 1.0's, is met at every corner (`runs/release-1.1.rst`
compares them): slice setup +26.9 / +169.1 / +230.6 ps, hold +10.5 / +7.0 / +4.0 ps; top setup +53.5 / +167.9 / +220.3 ps, hold +25.8 / +16.8 / +8.8 ps (SS / TT / FF).

| target (specification) | limit | 1.1 (release run of 66b0232) | 1.0 (release run of 149b72b) | run (1.1) |
|---|---|---|---|---|
| checks per second, four slices | 4 per ns | 4.0 per ns | 4.0 per ns | bench `workload`, both sign-off runs |
| hit verdict latency | at most 6 cycles | 6 | 6 | bench, all runs |
| invalidation to last acknowledgment | at most 7 cycles | 4 | 4 | bench `invalidate`, `moves` |
| core clock, setup at SS with 5% OCV, slice | 1.0 GHz | +26.9 ps, met in every mode and corner | +27.5 ps | sign-off, slice |
| core clock, setup at SS with 5% OCV, top | 1.0 GHz | +53.5 ps, met in every mode and corner; flat +26.9 ps at SS in every mode | +54.3 ps; flat +27.5 ps | sign-off, top; `make eco-measure` |
| hold, slice | 0 ps | +4.0 ps at FF, met in every mode and corner | +3.8 ps | sign-off, slice |
| hold, top | 0 ps | +8.8 ps at FF, met in every mode and corner | +9.7 ps | sign-off, top |
| hold, flat across both levels | 0 ps | +5.0 ps at FF in every mode; across the slice boundary +27.9 ps | +4.8 ps; boundary +28.2 ps | `make eco-measure` |
| slice utilization, final layout | 54% | 54.48% | 54.38% | `make eco-measure` |
| slice cells | about 25,000 | 27,805 with `CACHE_ENTRIES` at 48 (+11.2%) | 27,634 (+10.5%) | sign-off, slice |
| top's own cells | about 14,000 | 10,301 (-26.4%), with all function built | 10,282 (-26.6%) | sign-off, top |
| all cells | about 114,000 | 121,521 (4 x 27,805 and 10,301; +6.6%) | 120,818 (+6.0%) | both sign-off runs |
| SLVT share of cells | at most 32% | slice 9.91%, top 9.42%, all 9.87% | 9.88%, 9.17%, 9.82% | `make eco-measure` |
| insertion from the top root, `clk` flops | 595 ps | 421.2 ps at SS, 294.7 ps at FF | 421.2 ps, 294.7 ps | `make eco-measure` |
| insertion from the top root, `axil_clk` flops | 714 ps | 460.5 ps at SS, 295.0 ps at FF | 457.2 ps, 292.9 ps | `make eco-measure` |
| insertion inside a slice | 350 ps | 298.4 ps at SS, 199.3 ps at FF | 298.2 ps, 199.1 ps | `make eco-measure` |
| skew, `clk`, flat over both levels | 100 ps | 86.2 ps at SS, 65.6 ps at FF | 86.1 ps, 65.6 ps | `make eco-measure` |
| skew, inside each level | 100 ps | slice 46.0 ps at SS, 43.4 ps at FF; top 66.2 ps over its `clk` flops at SS | slice 46.0, 43.0 ps; top 63.7 ps | `make eco-measure` |
| port registers about their mean arrival | 50 ps | slice 24.2 ps (FF), top 41.8 ps (SS) | slice 24.2 ps, top 40.2 ps | sign-off, both levels |
| clock slew at TT | 60 ps | slice 43.3 ps, top 37.6 ps | slice 42.9 ps, top 37.4 ps | sign-off, both levels |
| data slew | 200 ps | slice 164 ps, top 171 ps at SS | slice 179 ps, top 176 ps | sign-off, both levels |
| static IR drop at the power virus | slice 0.5%, top 1.9% | slice VDD 0.340%, VSS 0.295%; top VDD 1.131%, VSS 1.292% | slice 0.340%, 0.295%; top 1.130%, 1.290% | sign-off, both levels |
| static IR drop at 1.25x the power virus, over both levels | 3% a rail | VDD 1.305%, VSS 1.372% with the SRAMs at the specification's figures; VDD 1.826%, VSS 1.966% with their Liberty power added (`make measure-ir MEASURE_SRAM_LIBERTY=1` on the release build, after the run) | VDD 1.303%, VSS 1.370%; with SRAM Liberty power 1.824%, 1.964% | `make eco-measure` (estimate) |
| die area | slice 19,645 um2, top 125,125 um2 | 19,645 um2, 125,125 um2 (unchanged) | 19,645 um2, 125,125 um2 | sign-off goals, `frozen` |
| router and DRC violations | 0 | 0 and 0 at the slice, 0 and 0 at the top | 0 at both levels | sign-off, both levels |

Timing that touches the SRAM macros rests on their typical-only models, and
IR figures rest on the specification's SRAM power, so both are estimates
(`doc/integration.rst`, SRAM models and estimates).

## Closed and open

Closed in release 1.1 (design review rows E1 to E7):

- the register and its tests: `FAULT_COUNT` of every slice counts each
  faulted cause and no grant, the four slices independently, saturates at
  0xFFFF, and clears with OKAY on a write; register 7 still gets SLVERR and
  `ID` reads 0x5350_4302 (E1); a faulted verdict every cycle across a clear
  and a read is checked by the rule at the ports (E3); `rst_n` clears the
  counts, and `axil_rst_n`, BIST and `CONTROL` bit 1 leave them alone (bench
  run `fault_count`, `tb/README.rst`), with a faulted verdict counted by
  the bench only at an edge with `rst_n` high, also in gate-level runs (E4);
- the count registers are scan flops with an enable at D and no clock gate,
  on an existing leaf of the slice's ungated register tree near them (E2);
- the ECO itself, on the final 1.0 databases with the 1.0 cells locked, and
  routed in place (E5), with the slew margin of its repair (E6) and the
  synthesis of the patched top (E7); each level's `[frozen]` table keeps the
  1.0 outline, pins, placement and clock tree, with the new sinks and the
  removed cells under `except`;
- this release run, with both 1.1 levels at SIGNOFF PASS, the own checks on
  the 1.1 layouts and the 1.1 hand-off.

Open, and weaknesses known:

- Version 1.2 is signed off at both levels in a working checkout (and in
  `signoff run --release` on that build), and its release run had not ended
  when this was written. The slice's sign-off run
  is of the slice's ECO built before bef59df, which changed the ECO's
  placement only for cells that feed changed output ports; the slice has
  none, and the release run builds the slice again.
- The reset taps' repeaters are placed along a way found on a grid round
  the blocks, not by a router (the ways are 138 to 564 um long). The route
  kept close enough to them for 116.7 ps of slack at SS, but no check
  compares a routed wire with its way.
- The placement probes of the 1.2 top showed that OpenSTA starts a
  `set_max_delay` path at an input's delay after the clock arrival at its
  reference register and ends it at the output delay without one, so the
  reset bound in `constraints/tournus_eco.sdc` adds the mean clock arrival;
  the bound holds to within the few picoseconds between that register and
  the mean.

- Cell count against the estimate, with `CACHE_ENTRIES` at 48: the 1.1
  slice has 27,805 cells against about 25,000 (+11.2%), the top 10,301 against
  about 14,000 (-26.4%), and the whole chip 121,521 against about 114,000
  (+6.6%). No function was added or cut to move these.
- Timing through the SRAMs rests on the kit's typical-only models with a 10%
  derate, and power and IR drop on the specification's SRAM figures, so both
  are estimates. The BIST runs show the engines and netlists working against
  behavioural SRAM models, not the memories.
- Each ECO session's detailed route at the slice sweeps the whole block: in
  the release run the edit's and the repair's routes took 51 and 47
  minutes, most of the slice's ECO. The in-place route rewrites wires of
  nets near the change (4,608 nets rerouted at the slice, 2,343 at the
  top). Releasing fewer scan nets did not shorten a pass (probe,
  `runs/release-1.1.rst`); one route for the edit and the repair together is
  untried.
- The ECO's detailed route of an earlier top (top-08) stuck at 103 spacing
  markers between clock wires and the rails, for a cause not found; the
  release tops of 1.0 and 1.1 routed clean.
- Surviving mutants of the sign-off draws: the top's one (an epoch bit,
  equivalent, argued in `tb/README.rst`) and five of the slice's, each with
  its reason in `tb/README.rst`. A draw of the patched top with seed 2 (a
  probe, not sign-off) left five survivors in 1.0 logic; after this release
  a new case in `invalidate` catches one of them (bench of c523e64, merged
  after the tag: the probe then read 86.7%, 26 of 30), and `tb/README.rst`
  gives the reasons of the other four, argued and not proved. The release
  run's bench is that of 66b0232, without that case.

`signoff/pending` is empty: both 1.1 levels passed every check in the
release run.

## Hand-off views

`make handoff` gathers the views of both levels from the final layouts, the
whole sign-off run of each level and `make measure` into `build/handoff`
(not committed); `make signoff-1.0` ends with it. `make eco-handoff` gathers
those of version 1.2 into `build/handoff-1.2`, and `make signoff` ends with
that. Each folder holds a `MANIFEST.txt` that opens with the version and names
the run or file behind every view, and
`doc/integration.rst` describes them. The IR maps and short timing excerpts
of the release runs are committed in `runs/release-1.0/` and
`runs/release-1.1/`.

| view | slice (`build/handoff/tournus_slice`) | top (`build/handoff/tournus`) | made by |
|---|---|---|---|
| GDS | `tournus_slice.gds` | `tournus.gds`, the slices merged in | `make slice-final`, `make top-final` |
| abstract with pins, obstructions and M7 supply pins | `tournus_slice.lef` | `tournus.lef` | `make slice-views`, `make top-views` |
| timing models, SS, TT, FF, one corner a session | `tournus_slice_{ss,tt,ff}.lib` | `tournus_{ss,tt,ff}.lib`, without the register bus (below) | `make slice-views`, `make top-views` |
| final netlist, and with supplies for LVS | `tournus_slice.v`, `.pg.v` | `tournus.v`, `.pg.v` | the flow, `flow/handoff/layout.tcl` |
| SPEF a corner | `tournus_slice_{ss,tt,ff}.spef` | `tournus_{ss,tt,ff}.spef` | `make slice-views`, `make top-views` |
| SDC a mode | `tournus_slice.{func,shift,capture}.sdc` | `tournus.{func,shift,capture}.sdc` | `flow/handoff/mode_sdc.tcl` in `make handoff` |
| power-virus activity | `tournus_slice.virus.saif` (`u_slice0`) | `tournus.virus.saif` | `make measure-activity` |
| IR maps and voltage tables | `ir/VDD.png`, `ir/VSS.png`, `ir/*.voltage.csv` | the same | the level's sign-off run, `flow/scripts/ir_map.py` |
| timing reports, each mode and corner | `timing/MODE/CORNER/{setup,hold}.rpt` | the same, and `timing/flat/` | the sign-off runs, `make measure-timing` |

## BIST on the final netlist

Every SRAM's BIST is shown working on the final netlist of each level by the
`bist` run of the bench, which sign-off's gate-level simulation (`gatesim`)
runs on that level's final netlist (`build/signoff/NAME/layout/final.v`)
from three random starts and from all ones. The run requests BIST through
the register block in full traffic, and again with a command running and one
queued, and checks that `STATUS` reports it passed, that `BIST_PASS` has all
19 pass bits set (16 window banks, the directory and both context stores),
that rows written nonzero before BIST read zero after it (a middle row of
all 16 banks, and contexts in both stores), that the queued command runs
after BIST, and that traffic resumes (`tb/README.rst`). At the top the whole
design is the final netlist. At the slice level sign-off runs the same bench
with the slice's final netlist in the slice copies and the rest of the top
as RTL (`designs/tournus_slice.json`). The engines run against the
behavioural SRAM models of `tb/macros`, so the runs show the engines,
wrappers and netlists working, not the memories. In the release run of
1.0 `final/test=bist` passed at both levels from all four starts, and in
that of 1.1 sign-off's `final/test=bist` item passed at both 1.1 levels.

The top's timing models do not time the register bus. Every register behind
it is clocked by `axil_clk`, which the divider's clock gate generates inside
the block, and OpenSTA's `write_timing_model` writes no arc for such a
register. The bus inputs, `axil_rst_n`, the read data and responses,
`s_axil_aclk` and `scan_out[4]` (chain 4 ends in the register block) have
no arc, and `s_axil_aresetn` and the five bus readies and valids carry only
the arcs of the `clk` flag that gates them. The bus is timed from the
netlist, SPEF and SDC files. `flow/handoff/check_view.py` requires an arc on
every other signal pin of each view: 678 of the top's 790 signal pins and
all 328 of the slice's, at each corner.

## RTL freeze and outlines

The RTL is frozen from 85191d5. Later RTL changes need a reason from a
report, a review finding or a failing test; none has been made to the 1.0
sources since. Versions 1.1 and 1.2 change the RTL only through a patch
that `make` applies to a copy: `eco/tournus-1.2.patch` on main, which holds
1.1's change and the reset mend, and `eco/tournus-1.1.patch`, which the
flow of tag `v1.1` (66b0232) applies and which main keeps outside its build
and ci. The
outlines, derived from the final layouts of slice-06 and top-03:

| level | core | die | basis |
|---|---|---|---|
| slice | 95.634 x 198.72 um (1,771 sites by 736 rows) | 97.794 x 200.88 um, 19,645 um2 | 10,264.8 um2 of cells, taps and macros in slice-06, 54.0% of that core |
| top | 499.42 x 248.92 um | 500.5 x 250 um, 125,125 um2 | the wider slices with the 10 um channels and the 78.6 um context-table column kept |

## Documents

- `doc/plan.rst`: the specification, with the pipeline, floorplan, clocking
  and the derived sizes and margins.
- `doc/interface.rst`: ports, registers and ordering rules, enough to verify
  the design from.
- `doc/integration.rst`: the integration notes for the hand-off views.
- `doc/design_review.rst`: the review findings with their fixes and covering
  tests.
- `doc/models.rst`: the protocol models and what they found.
- `tb/README.rst`: the testbench runs, coverage and surviving mutants.
- `tests/scan/README.rst`, `tests/xprop/README.rst`, `flow/measure/README.rst`:
  the project's own checks.
- `runs/`: the table of runs (`runs.csv`), a record of each run that decided
  something, and the release run.

## Tools

The project needs the tools installed on its machine: `signoff` (the
project's sign-off command; only SIGNOFF PASS is signed off), Verilator,
Yosys with read_slang, OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME` with
the ASAP7 platform, OpenSTA (`sta`), Icarus Verilog, KLayout, and rumur
(Debian package) for the protocol models.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: what every landing runs (`.ci/run`) |
| `make bench`, `make mutants` | `signoff` design, bench and mutant checks of both levels |
| `make model` | the two Murphi protocol models (outside ci, about 8 minutes) |
| `make slice-final`, `make slice-views` | the slice from synthesis to GDS, then its LEF and one Liberty view and SPEF a corner |
| `make top-final`, `make top-views` | the top to GDS with the slice's GDS merged in, then its views |
| `make top-eco`, `make slice-eco` | the ECO stage of `flow/eco.mk` (one corner a session) on a final database, into `6_eco.odb`; the top's route runs the bus hold stage after global routing and this ECO stage after detailed routing itself |
| `make handoff` | the hand-off views of both levels in `build/handoff` (above) |
| `make signoff` | version 1.2: every level of 1.0 from the sources to GDS, the ECO on both (`make eco-slice` beside the 1.0 top, then `make eco-top`, `make eco-top-views` beside the 1.2 slice's sign-off run), then `make eco-signoff-top` |
| `make eco-signoff-top` | the whole `signoff` run of the 1.2 top with `--record` (`signoff/tournus_eco.toml`) beside `make eco-scan-check eco-xprop eco-measure-activity`, then `make eco-measure` and `make eco-handoff` |
| `make signoff-1.0` | version 1.0 alone, as its release run built and signed it off, with `make handoff` into `build/handoff` |
| `make scan-check`, `make xprop`, `make measure` | the project's own checks on the final layouts of 1.0 |
| `make eco-scan-check`, `make eco-xprop`, `make eco-measure`, `make eco-measure-activity` | the same checks on the 1.2 layouts, the 1.2 sign-off runs and the patched sources, into `build/scan-1.2`, `build/xprop-1.2` and `build/measure-1.2`; `make eco-checks` runs all four |
| `make eco-handoff` | the hand-off views of 1.2 in `build/handoff-1.2` |
| `make slice-picture`, `make top-picture` | the floorplan pictures in `runs/` |
| `make early` | `signoff --early` on both levels |

`build/` holds every output. It may be a link to another disk. In the
release run of 1.0, the slice took 65 minutes from synthesis to GDS on 8
threads (47 minutes of it detailed routing), the top 48 minutes, and the
sign-off runs 12 minutes (slice) and 21 minutes (top); all of `make signoff`
took 3 hours 0 minutes, from 03:16 to 06:16 UTC. In the release run of 1.1,
`make signoff` took 4 hours 7 minutes (08:41 to 12:48 UTC): 59 minutes for
the 1.0 slice, 1 hour 49 minutes for the slice's ECO (two detailed routes of
51 and 47 minutes) beside the 1.0 top, 43 minutes for the top's ECO beside
the slice's sign-off run, 20 minutes for the top's sign-off run beside the
own checks, and 16 minutes for `make eco-measure` and `make eco-handoff`
(`runs/release-1.1.rst`).

## Checks of the project's own

| check | where | state in the release run of 1.1 |
|---|---|---|
| floorplan and scan targets of the placed slice | `flow/scripts/check_floorplan.tcl`, in ci | passes on the 48-entry slice in ci; fails as it should on `tests/cases/slice_config_m7.mk` |
| protocol models | `model/`, `make model` | not part of `make signoff` and not run for 1.1, whose change touches no modelled protocol; run on 149b72b beside the 1.0 release run: both pass (1,241,544 and 2,295,956 states), and each of eight rules switched off gives its counterexample |
| scan shift simulation through all five chains | `make eco-scan-check` (`make scan-check` for 1.0) | passed on both 1.1 netlists: the slice's chain of 5,849 flops, and at the top all five chains (4 x 5,849 through the slices, chain 4 as in 1.0 with 1,313 `clk` flops, the lockup latch and 172 `axil_clk` flops), each shifted through with no mismatch; `make scan-check-selftest` breaks a link and bypasses the latch, each caught on the 1.0 release build |
| four-state simulation, no unknown control output after reset | `make eco-xprop` | passed (`XPROP PASS`, 23 control output bits, 1,312 samples, none unknown) on the patched RTL and on the 1.1 final netlists; `make xprop-selftest` (resets released too early) is caught on the 1.0 release build |
| flat timing, insertion and skew from the top root, utilization, SLVT share, IR drop at 1.25 times the virus | `make eco-measure` | MEASURE PASS: 34 figures pass and 15 are information only (`build/measure-1.1/summary.txt`); `make measure-selftest` feeds broken inputs, each caught on the 1.0 release build |
| hand-off views | `make eco-handoff` | passed: 38 files for the slice and 56 for the top, each listed in its `MANIFEST.txt` under version 1.1 |
| pin maps and timing excerpts for the records | `make eco-handoff-records` | wrote `runs/release-1.1/` from the 1.1 hand-off; `make handoff-selftest` refuses a broken input (`tests/handoff/`, run on the 1.0 release build) |

The `signoff` command is not wrapped or tested here. Where one of its items is
open, `signoff/pending` says why.
