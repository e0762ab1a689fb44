# Tournus-SPC

Tournus-SPC is the stream-ID partition checker of a server I/O hub. It checks
every DMA request of four root ports against the domain of the stream that
issued it, at one request per cycle and port at 1.0 GHz, and lets software
move a stream to another domain while traffic runs. Four identical root-port
slices (`tournus_slice`, hardened once and placed four times) hold the context
cache, the window banks and the write tracker. The top (`tournus`) holds the
two-level context table with SECDED, the round-robin miss server, the move
sequencer and the AXI4-Lite register block. The design is built in ASAP7 with
OpenROAD-flow-scripts and the project's own Tcl hooks: 117,758 cells in the
final layouts (four slices of 26,938 and 10,006 in the top) and 19 SRAM
macros.

![chip](runs/tournus.png)

The picture is the floorplan of the routed chip of run top-04: the
context-table column with its three SRAMs in the west, the four slices in a
row along the south edge, the top's logic in the band above them, and the
pins on the north, south and west edges. `runs/tournus_slice.png` shows the
slice of run slice-08, with its four window banks in two columns and the
logic in the channel between them.

**Status: both levels pass every sign-off check on their latest runs, but
neither is yet signed off from one clean `make signoff`.** The slice of run
slice-10 (27,634 cells, 54.38% utilization, detailed route 2 h 0 min) passes
every check: the clock-leaf repeaters took its clock slew at TT from
70.7 ps to 42.9 ps (`runs/slice-10-route.rst`). The top of run top-09,
built against slice-10, passes port skew at 40.2 ps (limit 50 ps; 50.96 ps
in top-05) with `flow/top/clock_fix.tcl` after the tree and
`flow/scripts/port_clock_eco.tcl` in the ECO, setup +54.3 ps at SS and hold
+9.7 ps at FF (`runs/top-08-clock.rst`, `runs/top-09-route.rst`). With
`signoff/pending` emptied, the slice's run again gave SIGNOFF PASS
(build/signoff/slice-10b), and the top's passed 28 checks and failed only
`levels`, which read the slice's earlier run of FAIL. Flat timing with the stitched boundary nets
passes on slice-10 and top-09 (hold +4.8 ps, skew 86.1 ps).

## RTL freeze

The RTL is frozen from 85191d5. Later RTL changes need a reason from a
report, a review finding or a failing test; none has been made since. The
outlines, derived from the final layouts of slice-06 and top-03:

| level | core | die | basis |
|---|---|---|---|
| slice | 95.634 x 198.72 um (1,771 sites by 736 rows) | 97.794 x 200.88 um, 19,645 um2 | 10,264.8 um2 of cells, taps and macros in slice-06, 54.0% of that core |
| top | 499.42 x 248.92 um | 500.5 x 250 um, 125,125 um2 | the wider slices with the 10 um channels and the 78.6 um context-table column kept |

Slice-08 uses the slice outline; top-04 uses the top outline.

## Targets and results

| target (specification) | limit | measured | run |
|---|---|---|---|
| checks per second, four slices | 4 per ns | 4.0 per ns | bench `workload` |
| hit verdict latency | at most 6 cycles | 6 | bench, all runs |
| invalidation to last acknowledgment | at most 7 cycles | 4 | bench `invalidate`, `moves` |
| core clock, setup at SS with 5% OCV, slice | 1.0 GHz | +30.3 ps | signoff slice-08 |
| core clock, setup at SS with 5% OCV, top | 1.0 GHz | +36.5 ps, met in every mode and corner; flat +24.4 ps at SS | signoff top-04 (its timing reports), `make measure` on slice-08 and top-04 |
| hold, slice | 0 ps | +15.4 ps, met in every mode and corner | signoff slice-08 |
| hold, top (SS, TT, FF) | 0 ps | -3.9 ps at FF on one scan hop (u_sequencer.request_argument[13] to u_bist_control.pass_bits[10]/SI) in every mode; top-03 read -178.8 ps on 45 to 81 endpoints | signoff top-04 |
| hold, flat across both levels (FF) | 0 ps | -12.1 ps in func and capture, on root-port inputs into the slices (rp3_req_sid to u_slice3's p0_sid); -3.9 ps in shift; +19.7 ps at SS | `make measure` on slice-08 and top-04 |
| slice utilization, final layout | 54% | 55.86% (30,383 cells; the 20 ps hold margin added 3,441 buffers, see `runs/slice-08-route.rst`) | `make measure` on slice-08 |
| slice cells | about 25,000 | 30,383 with `CACHE_ENTRIES` at 48 | slice-08 |
| top's own cells | about 14,000 | 10,337, under the estimate with all function built | `make measure` on top-04 |
| all cells | about 114,000 | 131,869 (4 x 30,383 and 10,337) | slice-08, top-04 |
| SLVT share of cells | at most 32% | slice 8.94%, top 9.07% | `make measure` on slice-08 and top-04 |
| insertion from the top root, clk flops | 595 ps | 419.8 ps at SS | `make measure` on slice-08 and top-04 |
| insertion from the top root, axil_clk flops | 714 ps | 465.2 ps at SS | `make measure` on slice-08 and top-04 |
| insertion inside a slice | 350 ps | 262.5 ps at SS (view) | slice-08 |
| skew, clk, flat | 100 ps | 94.8 ps at SS, 77.6 ps at FF (top-03: 131.6 and 104.3 ps) | `make measure` on slice-08 and top-04 |
| skew, inside each level | 100 ps | slice 52.8 ps (367.0 to 419.8 ps), top 71.7 ps (325.0 to 396.7 ps) at SS | `make measure` on slice-08 and top-04 |
| static IR drop at 1.25x the power virus | 3% a rail | VDD 2.25%, VSS 2.60% over both levels with the SRAMs at the specification's figures (estimate); 3.31% and 3.88% with their Liberty power added as sign-off counts it | `make measure-ir` on the power of slice-06 and top-03b |
| static IR drop at the power virus, sign-off | slice 0.5%, top 1.9% | slice 0.338%; top VDD 1.13%, VSS 1.29% (top-03b: 2.27%, 2.75%), after the denser slice supply pins (`runs/top-ir-split.rst`) | signoff slice-08c, top-04 |
| router violations | 0 | 0 at both levels | slice-08, top-04 |

Timing that touches the SRAM macros rests on their typical-only models, and
IR figures rest on the specification's SRAM power, so both are estimates.
runs/ keeps the table of runs and a record of each run that decided
something.

## Sign-off runs

| level | run | result |
|---|---|---|
| slice | slice-08c, whole, `--record` | SIGNOFF PASS: 28 checks pass, among them DRC, LVS, equivalence, gate-level simulation, power (31.79 mW), IR (0.338% against 0.5%), setup (+30.3 ps at SS) and hold (+15.4 ps); mutants 86.7%. The earlier whole run slice-08 failed only on the two pending rows that it had made obsolete |
| top | top-04, whole, `--record` | SIGNOFF FAIL: 25 checks pass, among them DRC, LVS, equivalence, gate-level simulation, power, structure with the lockup latch, crossings, clocks and mutants (only the equivalent epoch mutant survives). IR failed only on its pending row, which the run made obsolete (VDD 1.13%, VSS 1.29% against 1.9%) and which is removed. Open: slack (one hold hop, -3.9 ps at FF), electrical (nine slew pins) and levels (it read slice-08, not slice-08c) |

## Documents

- `doc/plan.rst`: the specification, with the pipeline, floorplan, clocking
  and the derived sizes and margins.
- `doc/interface.rst`: ports, registers and ordering rules, enough to verify
  the design from.
- `doc/design_review.rst`: the review findings with their fixes and covering
  tests.
- `doc/models.rst`: the protocol models and what they found.
- `tb/README.rst`: the testbench runs, coverage and surviving mutants.
- `tests/scan/README.rst`, `tests/xprop/README.rst`, `flow/measure/README.rst`:
  the project's own checks.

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
| `make handoff` | the views of both levels for integration in `build/handoff`, listed in `doc/integration.rst` |
| `make signoff` | every level from the sources to GDS, the whole `signoff` run of each with `--record`, the project's own checks, and the hand-off views |
| `make scan-check`, `make xprop`, `make measure` | the project's own checks on the final layouts |
| `make early` | `signoff --early` on both levels |

`build/` holds every output. It may be a link to another disk. A slice run to
GDS takes about 3.5 hours on 8 threads (2 hours 44 minutes of it detailed
routing in slice-08), the top about 65 minutes on 6.

## Checks of the project's own

| check | where | state |
|---|---|---|
| floorplan and scan targets of the placed slice | `flow/scripts/check_floorplan.tcl`, in ci | passes on the 48-entry slice; fails as it should on `tests/cases/slice_config_m7.mk` |
| protocol models | `model/`, `make model` | both pass; each of eight rules switched off gives its counterexample |
| scan shift simulation through all five chains | `make scan-check` | chain 4 is ordered by clock with one lockup latch, and the check faults any clock change without one; the top's placed netlist of the new stitch passes, top-03's final netlist (no latch) now fails with 86 faults until top-04 replaces it; `make scan-check-selftest` breaks a link and removes the latch, each caught |
| four-state simulation, no unknown control output after reset | `make xprop` | passes on the RTL and the final netlists of slice-06 and top-03; `make xprop-selftest` (resets released too early) is caught |
| flat timing, insertion and skew from the top root, utilization, SLVT share, IR drop at 1.25 times the virus | `make measure` | last whole run on slice-06 and top-03: misses flat hold and flat skew (above); the IR part now reads sign-off's feed points and power and equals sign-off at 1.0 times within 0.2%; `make measure-selftest` feeds broken inputs, each caught |
| hand-off views | `make handoff` | tried on slice-06 and top-03b; each input check fails once on a bad input |

The `signoff` command is not wrapped or tested here. Where one of its items is
open, `signoff/pending` says why.

## Open items

`signoff/pending` is empty. Open now:

- `make signoff` has not yet run whole from a clean checkout, which is the
  closing run; release 1.0 has not been made;
- `doc/integration.rst` still quotes top-03's figures, and the targets table
  above those of slice-08 and top-04;
- the ECO's detailed route of top-08 stuck at 103 spacing markers between
  clock wires and the rails, for a cause not found; top-09's routed clean.
