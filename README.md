# Tournus-SPC

Tournus-SPC is the stream-ID partition checker of a server I/O hub. It checks
every DMA request of four root ports against the domain of the stream that
issued it, at one request per cycle and port at 1.0 GHz, and lets software
move a stream to another domain while traffic runs. Four identical root-port
slices (`tournus_slice`, hardened once and placed four times) hold the context
cache, the window banks and the write tracker. The top (`tournus`) holds the
two-level context table with SECDED, the round-robin miss server, the move
sequencer and the AXI4-Lite register block. The design is built in ASAP7 with
OpenROAD-flow-scripts and the project's own Tcl hooks: 120,818 cells in the
final layouts (four slices of 27,634 and 10,282 in the top) and 19
SRAM macros.

![chip](runs/tournus.png)

The picture is the floorplan of the routed chip of the release run: the
context-table column with its three SRAMs in the west, the four slices in a
row along the south edge, the top's logic in the band above them, and the
pins on the north, south and west edges. `runs/tournus_slice.png` shows the
slice, with its four window banks in two columns and the logic in the
channel between them.

## Release 1.0

**Release 1.0 is the current release; version 1.1 is not signed off**
(its first release run stopped at the top's ECO, below). **Both levels of
1.0 are signed off.** Version 1.0 is commit 149b72b. `make
signoff` ran whole from a clean checkout of it (the release run,
`runs/release-1.0.rst`): the slice and the top each gave SIGNOFF PASS in
their whole sign-off runs, and again in `signoff run --release`; the
project's own checks and the hand-off passed. `signoff/pending` was empty at that release.

| | |
|---|---|
| version | 1.0, tag `v1.0` |
| commit | 149b72b (the design, flow and constraints that the release run built) |
| release run | `make signoff` from a clean checkout of 149b72b, 2026-12-24, recorded in `runs/release-1.0.rst` |
| slice `tournus_slice` | **SIGNOFF PASS** in the release run (`--record`) and in `signoff run --release` |
| top `tournus` | **SIGNOFF PASS** in the release run (`--record`); **SIGNOFF PASS** in `signoff run --release` |
| own checks | `make scan-check`, `make xprop` and `make measure` passed on the final layouts |
| hand-off views | `make handoff` built every view of both levels (`build/handoff`, not committed) |

## Version 1.1, not signed off

Release 1.0 is the current release. Version 1.1 adds per-port fault
telemetry (slice register 6, `FAULT_COUNT`, forwarded by the top's register
block, and `ID` 0x5350_4302), made as a functional ECO on the final 1.0
databases; `doc/interface.rst` gives the register and the 1.0 erratum on
registers 6 and 7. The RTL and testbench change is `eco/tournus-1.1.patch`,
which `make eco-sources` applies to a copy in `build/eco/src`; the 1.0
sources, constraints and flow are unchanged, so `make signoff-1.0` (or
`make signoff` on tag `v1.0`) still builds 1.0. `make signoff` builds 1.0
and then the ECO of both levels (`flow/eco/functional.mk`), signs off
`signoff/tournus_slice_eco.toml` and `signoff/tournus_eco.toml`, runs the
own checks on the 1.1 layouts and builds the 1.1 hand-off.

The first release run of 1.1, `make signoff` from a clean checkout of
d33f672 on 2026-12-25 (`runs/release-1.1.rst`), built 1.0 and the slice's
ECO, and the 1.1 slice gave **SIGNOFF PASS** in its whole sign-off run
(setup +26.9 ps at SS, hold +4.0 ps at FF; 1.0: +27.5 and +3.8; 254 cells
added, 83 removed, 4,608 nets rerouted) and again in `signoff run
--release`. The run then stopped in the top's ECO, at the synthesis of the
patched top, which no run of the committed flow had reached: the common
RTL files were read twice (fixed in 8d923fe). So the top of 1.1 has no
sign-off run from a release run. Working runs of the same flow on a rebuilt
1.0 gave both levels SIGNOFF PASS: the slice (f637085, sign-off run
`build/signoff/slice_fix`) with the figures above, and the top against
those slice views (setup +53.5 ps, hold +8.8 ps at FF; 1.0: +54.3 and
+9.7; 427 cells added, 408 removed, 2,343 nets rerouted; 31 checks
passed). Those runs are not release runs: their top netlist came from a
synthesis before the ECO flow was committed.

The ECO is routed in place (design review E5): the first method, which held
every untouched wire as special wiring, left corner-spacing and end-of-line
markers, and the router now rewrites wires of nets near its work, which
`nets_rerouted` counts.

## Targets and results

Every figure comes from the release run of 149b72b: the whole sign-off run
of each level (`build/signoff/tournus_slice`, `build/signoff/tournus`) and
`make measure` on the two final layouts (`build/measure`).

| target (specification) | limit | measured | run |
|---|---|---|---|
| checks per second, four slices | 4 per ns | 4.0 per ns | bench `workload`, both sign-off runs |
| hit verdict latency | at most 6 cycles | 6 | bench, all runs |
| invalidation to last acknowledgment | at most 7 cycles | 4 | bench `invalidate`, `moves` |
| core clock, setup at SS with 5% OCV, slice | 1.0 GHz | +27.5 ps, met in every mode and corner | sign-off, slice |
| core clock, setup at SS with 5% OCV, top | 1.0 GHz | +54.3 ps, met in every mode and corner; flat +27.5 ps at SS in every mode | sign-off, top; `make measure` |
| hold, slice | 0 ps | +3.8 ps at FF, met in every mode and corner | sign-off, slice |
| hold, top | 0 ps | +9.7 ps at FF, met in every mode and corner | sign-off, top |
| hold, flat across both levels | 0 ps | +4.8 ps at FF in every mode; across the slice boundary +28.2 ps | `make measure` |
| slice utilization, final layout | 54% | 54.38% | `make measure` |
| slice cells | about 25,000 | 27,634 with `CACHE_ENTRIES` at 48 (+10.5%) | sign-off, slice |
| top's own cells | about 14,000 | 10,282 (-26.6%), with all function built | sign-off, top |
| all cells | about 114,000 | 120,818 (4 x 27,634 and 10,282; +6.0%) | both sign-off runs |
| SLVT share of cells | at most 32% | slice 9.88%, top 9.17%, all 9.82% | `make measure` |
| insertion from the top root, `clk` flops | 595 ps | 421.2 ps at SS, 294.7 ps at FF | `make measure` |
| insertion from the top root, `axil_clk` flops | 714 ps | 457.2 ps at SS, 292.9 ps at FF | `make measure` |
| insertion inside a slice | 350 ps | 298.2 ps at SS, 199.1 ps at FF | `make measure` |
| skew, `clk`, flat over both levels | 100 ps | 86.1 ps at SS, 65.6 ps at FF | `make measure` |
| skew, inside each level | 100 ps | slice 46.0 ps at SS, 43.0 ps at FF; top 63.7 ps over its `clk` flops at SS | `make measure` |
| port registers about their mean arrival | 50 ps | slice 24.2 ps (FF), top 40.2 ps (SS) | sign-off, both levels |
| clock slew at TT | 60 ps | slice 42.9 ps, top 37.4 ps | sign-off, both levels |
| data slew | 200 ps | slice 179 ps, top 176 ps at SS | sign-off, both levels |
| static IR drop at the power virus | slice 0.5%, top 1.9% | slice VDD 0.340%, VSS 0.295%; top VDD 1.130%, VSS 1.290% | sign-off, both levels |
| static IR drop at 1.25x the power virus, over both levels | 3% a rail | VDD 1.303%, VSS 1.370% with the SRAMs at the specification's figures; VDD 1.824%, VSS 1.964% with their Liberty power added as sign-off counts it (at 1.0 times this count reads what sign-off reads within 0.3%) | `make measure` (estimate) |
| die area | slice 19,645 um2, top 125,125 um2 | 19,645 um2 (97.794 x 200.88 um), 125,125 um2 (500.5 x 250 um) | sign-off goals |
| router and DRC violations | 0 | 0 at both levels | sign-off, both levels |

Timing that touches the SRAM macros rests on their typical-only models, and
IR figures rest on the specification's SRAM power, so both are estimates
(`doc/integration.rst`, SRAM models and estimates).

## Closed and open

Closed in this release (the closure work, design review rows F1 to F14):

- hold at the top, in the bus clocks and in shift mode: the bus reset is
  timed against `s_axil_aclk` (F1), a hold stage repairs the bus clocks one
  corner a session (F2), and scan chain 4 is ordered by clock with one lockup
  latch (F3); the top's hold is +9.7 ps at FF in every mode;
- hold in the slice and across its boundary: the top is built on the
  slice's final views, written from an SDC without input drivers in a
  session a corner (F4, F12), and flat timing joins both parts of each
  boundary net (F14); flat hold +4.8 ps, boundary hold +28.2 ps at FF;
- skew and port skew: the top's tree corrections and the ports' clock ECO
  (F13); flat `clk` skew 86.1 ps at SS, top port skew 40.2 ps;
- slew at both levels (F7), the top's IR drop at the slices with the denser
  slice supply pins (F5), and the own IR estimate at 1.25 times on
  sign-off's feed points and power (F6);
- the slice's detailed routing, 47 minutes in the release run (F8), the
  layout pictures (F9), the miss server's service bound (F10), and `make
  signoff` run whole from a clean checkout (F11, this release run);
- the hand-off views, the integration notes (`doc/integration.rst`) and
  this release.

Open, and weaknesses known:

- Cell count against the estimate, with `CACHE_ENTRIES` at 48: the slice
  has 27,634 cells against about 25,000 (+10.5%), the top 10,282 against
  about 14,000 (-26.6%), and the whole chip 120,818 against about 114,000
  (+6.0%). No function was added or cut to move these.
- Timing through the SRAMs rests on the kit's typical-only models with a 10%
  derate, and power and IR drop on the specification's SRAM figures, so both
  are estimates. The BIST runs show the engines and netlists working against
  behavioural SRAM models, not the memories.
- In the sign-off runs of `make signoff` the `lock` check was not
  applicable, since it found nothing to compare against from that checkout;
  the `--release` runs of the same build ran it, and it passed.
- The ECO's detailed route of an earlier top (top-08) stuck at 103 spacing
  markers between clock wires and the rails, for a cause not found; the
  release top routed clean through the same ECO.
- Surviving mutants: the top's one (an epoch bit, equivalent, argued in
  `tb/README.rst`) and five of the slice's, each with its reason in
  `tb/README.rst` (the sixth listed there, bit 0 of the tracker demand, was
  proved equivalent in the release run).

- Version 1.1 (above): no release run has reached its end. The first,
  of d33f672, stopped at the top's ECO synthesis (fixed in 8d923fe); its
  slice passed. On this machine that run spent 87 and 48 minutes on the 1.0
  levels and 128 minutes on the slice's ECO, and the whole `make signoff`
  with the `--release` runs would take about 6 h 20 min run step after
  step; 49bb15d runs independent steps side by side.
- The in-place ECO route rewrites wires of nets near the change (4,608 nets
  rerouted at the slice for 413 changed in the release run), and in the
  flow of d33f672 the nets on every scan flop's SE and SI pins (about 6,100
  at the slice) are routed afresh in each ECO session, which made each
  session's detailed route take 58 to 59 minutes at the slice.
- A mutant probe of the patched top with a seed other than the sign-off's
  (working checkout, not a sign-off run) scored 83.3% (25 of 30), with five
  survivors in 1.0 logic: `u_spine_input.inv_sid[6]` stuck at 0 (slice 3),
  bit 10 of a context store's BIST address inverted, a constant bit in
  `u_bist_control.done`, `u_collector.clear` stuck at 0 in its latency
  maximum, and bit 2 of `u_admission.tracker_demand` inverted (slice 0; the
  1.0 release run proved it equivalent). The others have no test of their
  own yet; the sign-off draws pass.

`signoff/pending` is empty: the 1.1 slice passed every check in the release
run, and the 1.1 top has no sign-off run of a release run to hold a miss;
the 1.0 levels have no pending row.

## Hand-off views

`make handoff` gathers the views of both levels from the final layouts, the
whole sign-off run of each level and `make measure` into `build/handoff`
(not committed); `make signoff-1.0` ends with it. `make eco-handoff` gathers
those of version 1.1 into `build/handoff-1.1`, and `make signoff` ends with
that. Each folder holds a `MANIFEST.txt` that opens with the version and names
the run or file behind every view, and
`doc/integration.rst` describes them. The IR maps and short timing excerpts
of the release run are committed in `runs/release-1.0/`.

| view | slice (`build/handoff/tournus_slice`) | top (`build/handoff/tournus`) | made by |
|---|---|---|---|
| GDS | `tournus_slice.gds` | `tournus.gds`, the slices merged in | `make slice-final`, `make top-final` |
| abstract with pins, obstructions and M7 supply pins | `tournus_slice.lef` | `tournus.lef` | `make slice-views`, `make top-views` |
| timing models, SS, TT, FF, one corner a session | `tournus_slice_{ss,tt,ff}.lib` | `tournus_{ss,tt,ff}.lib` | `make slice-views`, `make top-views` |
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
wrappers and netlists working, not the memories. In the release run
`final/test=bist` passed at both levels from all four starts.

## RTL freeze and outlines

The RTL is frozen from 85191d5. Later RTL changes need a reason from a
report, a review finding or a failing test; none has been made since. The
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
| `make signoff` | version 1.1: every level of 1.0 from the sources to GDS, the ECO on both (`make eco-slice` beside the 1.0 top, then `make eco-top`, `make eco-top-views` beside the 1.1 slice's sign-off run), then `make eco-signoff-top` |
| `make eco-signoff-top` | the whole `signoff` run of the 1.1 top with `--record` (`signoff/tournus_eco.toml`) beside `make eco-scan-check eco-xprop eco-measure-activity`, then `make eco-measure` and `make eco-handoff` |
| `make signoff-1.0` | version 1.0 alone, as its release run built and signed it off, with `make handoff` into `build/handoff` |
| `make scan-check`, `make xprop`, `make measure` | the project's own checks on the final layouts of 1.0 |
| `make eco-scan-check`, `make eco-xprop`, `make eco-measure`, `make eco-measure-activity` | the same checks on the 1.1 layouts, the 1.1 sign-off runs and the patched sources, into `build/scan-1.1`, `build/xprop-1.1` and `build/measure-1.1`; `make eco-checks` runs all four |
| `make eco-handoff` | the hand-off views of 1.1 in `build/handoff-1.1` |
| `make slice-picture`, `make top-picture` | the floorplan pictures in `runs/` |
| `make early` | `signoff --early` on both levels |

`build/` holds every output. It may be a link to another disk. In the
release run, the slice took 65 minutes from synthesis to GDS on 8 threads (47 minutes of it detailed routing), the top 48 minutes, and the sign-off runs 12 minutes (slice) and 21 minutes (top); all of `make signoff` took 3 hours 0 minutes, from 03:16 to 06:16 UTC.

## Checks of the project's own

| check | where | state in the release run |
|---|---|---|
| floorplan and scan targets of the placed slice | `flow/scripts/check_floorplan.tcl`, in ci | passes on the 48-entry slice in ci; fails as it should on `tests/cases/slice_config_m7.mk` |
| protocol models | `model/`, `make model` | not part of `make signoff`; run on 149b72b beside the release run: both pass (1,241,544 and 2,295,956 states), and each of eight rules switched off gives its counterexample |
| scan shift simulation through all five chains | `make scan-check` | passed on both final netlists: the slice's chain of 5,833 flops, and at the top all five chains (4 x 5,833 through the slices, chain 4 with 1,313 `clk` flops, the lockup latch and 172 `axil_clk` flops), each shifted through with no mismatch; `make scan-check-selftest` breaks a link and bypasses the latch, each caught on the release build |
| four-state simulation, no unknown control output after reset | `make xprop` | passed (`XPROP PASS`) on the RTL and on both final netlists; `make xprop-selftest` (resets released too early) is caught on the release build |
| flat timing, insertion and skew from the top root, utilization, SLVT share, IR drop at 1.25 times the virus | `make measure` | MEASURE PASS: 34 figures pass and 15 are information only (`build/measure/summary.txt`); `make measure-selftest` feeds broken inputs, each caught on the release build |
| hand-off views | `make handoff` | passed: 38 files for the slice and 56 for the top, each listed in its `MANIFEST.txt`; each input check fails once on a bad input |
| pin maps and timing excerpts for the records | `make handoff-records`, `make handoff-selftest` | wrote `runs/release-1.0/`; both scripts refuse a broken input (`tests/handoff/`, run on the release build) |

The `signoff` command is not wrapped or tested here. Where one of its items is
open, `signoff/pending` says why.
