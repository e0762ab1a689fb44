eco-1.2-top: the reset of the handshake ports as an ECO on the final 1.0 top
============================================================================

The 1.0 slice and top were rebuilt from the committed sources in a working
checkout (``make slice-final slice-views``, then ``make top-views`` beside
``make eco-slice``), and ``eco/tournus-1.2.patch`` was put into both final
1.0 databases by the stages of ``flow/eco/functional.mk``, run one by one on
2026-12-25 and 26, from 19:49 UTC. The slice's part of the patch is 1.1's,
and its ECO gave 1.1's figures again. The top took two attempts: the first
(the flow of 8a7cc1a) routed with the reset path 33.6 ps over its bound; the
second (the flow of bef59df, run on 2026-12-26 from 01:29 UTC) gave SIGNOFF
PASS with the ``[frozen]`` table of b0088c5.

What the ECO did
----------------

``flow/eco/cones.py`` compared 4,266 points of the top: 3,015 had logic of
the same structure, random simulation told 42 apart, SAT sweeping proved
1,201 equal and left 8 open, which were taken as changed. The 50 changed
points are 1.1's 38 register inputs of ``u_register_block`` and the twelve
gated outputs ``rpN_req_ready``, ``rpN_vdt_valid`` and ``fabN_cpl_ready``.
Synthesis of the patched top kept ``g_spine[3].u_spine_port.spine_inv_valid``
of four equal registers where 1.0 kept ``g_spine[0]``'s, so ``cones.py`` now
lets a register of the new netlist stand for the equal one of the layout.
It also patches an output port by giving its port buffer the new cone.

438 cells were copied in and 409 swept. The edit places each port gate at
its port buffer and gives each gate its own buffer of ``rst_n`` at the pin
(8 taps), so that each port's path is a wire of its own from the pin; in the
second attempt each such wire also has repeaters along its way round the
slices (below). Placement
probes on the 1.0 top at SS, with placement parasitics and a repair after
the edit, gave at most 0.40 ns from ``rst_n`` to a port with the taps, and
0.46 ns without them, where the completion readies hung on the far end of
the tree that the slew repair built down the middle channel. The probes
also showed the synchronizer's paths to the ports 199 ps short, which led
to the false path and its assertion (``constraints/tournus_eco.sdc``), and
that OpenSTA starts a ``set_max_delay`` path from an input at the input
delay after the clock arrival at its reference register and ends it at the
output delay without one, which the bound adds.

Routing and repair
------------------

.. list-table::
   :header-rows: 1

   * - stage
     - changes
     - route
     - SS setup, hold after it
     - FF setup, hold after it
   * - first attempt: edit
     - 446 cells added, 409 removed, 865 nets
     - 999 s, markers 3,540, 421, 218, 8, 0
     - -255.5 ps, +24.4 ps
     - +50.6 ps, +9.9 ps
   * - first attempt: repair
     - 83 buffers for slew, 45 of the ECO's cells resized, 121 nets
     - 1,143 s, markers 3,117, 210, 92, 6, 6, 0
     - -33.6 ps (``rp0_vdt_valid``), +25.6 ps, slew up to 417 ps
     - +134.0 ps, +9.2 ps
   * - first attempt: second repair (a probe, not in the flow)
     - 7 buffers for slew, 1 resized, 14 nets
     - 1,255 s, markers 3,064, 199, 60, 4, 4, 0
     - -54.5 ps (``rp0_vdt_valid``), +25.7 ps, slew up to 386 ps
     - +114.4 ps, +9.1 ps
   * - second attempt: edit
     - 509 cells added (438 of the patch, 17 taps, 54 repeaters), 409 removed, 928 nets
     - 1,234 s, markers 3,590, 388, 222, 17, 0
     - -238.1 ps (``fab0_cpl_ready``), +24.8 ps
     - +84.1 ps, +9.1 ps
   * - second attempt: repair
     - 32 buffers, 5 cells resized (``_08743_`` and four of the ECO's), 61 nets
     - 1,221 s, markers 2,880, 205, 77, 6, 6, 0
     - +53.2 ps (a 1.0 path to ``g_spine[2].u_spine_port.spine_cpl_tag[14]``), +24.5 ps
     - +196.1 ps, +9.1 ps

The times and markers are the ECO's own stages (``eco_route`` reports of
``7_1_edit`` and ``7_3_repaired``, each corner in a session of its own, on
the extracted layout). The repair at SS keeps every 1.0 cell as it is
(``ECO_KEEP_CELLS``) except for its slew pass and holds a setup margin of
50 ps (``ECO_SETUP_MARGIN``), the ECO's goal.

Two tries failed before the first attempt's repair. With ``dont_touch`` on
the 1.0 cells already in the slew repair, it could not buffer before their
pins (RSZ-3006). With the slew repair free, it resized the 1.0 inverter
``_08743_`` (INVx1 to INVx2) in place, and the legalizer, with every 1.0
cell locked, left three overlaps (DPL-0033). The repair now keeps the 1.0
cells only for the setup repair and leaves a resized 1.0 cell free to move.
A repair that starts from one before it clears the ``dont_touch`` that its
database carries.

Why the first attempt missed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the first attempt, the repair ended at +34.5 ps on estimated parasitics,
and the route made ``rp0_vdt_valid`` 33.6 ps short, with three long-wire
buffers at slews of 293 to 417 ps. A second repair on the routed and
extracted layout (into ``7_5_repaired.odb``) left it 54.5 ps short with the
same slews. The layout of ``7_3_repaired.odb``, read net by net, showed the
cause. The slice's abstract obstructs M1 to M7, every layer that the top
routes on, so a wire between the slices' channels runs round them, through
the band above the slices or the strip below them. The repair's slew pass
had buffered each reset tap on the straight line from the pin to its port
gate, over the slices, and the legalizer had put those buffers into
whichever channel had room. On the way to ``rp0_vdt_valid`` a buffer in the
channel between slices 1 and 2 (x 285.6 um, y 143.6 um) drove one in the
channel between slices 0 and 1 (x 184.9 um, y 96.9 um): 147 um apart, and
277 um of routed wire (170 um of it on M3, 96 um on M4), 35.7 fF, with the
slew rising from 79 ps at the driver to 355 ps at the load and 119 ps of
wire delay. The synchronized half of the port enable (an inverter of the
synchronizer's register that feeds nine port gates) had been placed in the
middle channel at the mean of its loads, and its slew buffers crossed the
slices in the same way (``wire6387`` at x 185 um driving ``wire6386`` at
x 286 um).

What the second attempt changed (bef59df)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The edit finds a shortest way round the blocks for each wire from a cell
  at a source to the one pinned cell that it drives, on a 2 um grid with a
  1 um halo round each block (``eco_way_round_blocks`` in
  ``flow/eco/eco_common.tcl``), and places repeaters (BUFx6f, SLVT) at
  equal distances of at most 100 um along it: 54 on the 17 wires, which are
  138 to 564 um long.
- A one-input cell that reads a register of the layout and drives only
  pinned cells sits at that register, as a cell that reads a port sits at
  the port's source. The port enable's inverter now sits at the
  synchronizer's register, and each of its nine port gates reads it through
  a tap of its own there, with repeaters.
- The spacing was chosen on probes of the edit at global route on the 1.0
  top (SS, global-route parasitics, before the repair): at most 50, 75, 100,
  125 and 150 um, with BUFx4f, BUFx4f, BUFx6f, BUFx6f and BUFx8 SLVT, gave
  the longest wire (450 um, to ``rp3_vdt_valid``) 13.9, 29.9, 45.5, 27.8 and
  -25.0 ps of slack. With BUFx8 at 100 um it was 11.3 ps.
- ``constraints/tournus_eco.sdc`` takes the slow corner's mean clock arrival
  when a session loads several corners; the flow's final report, which
  loads both, had stopped on ``mean_clock_arrival`` after the first repair of
  the second attempt.

After the second attempt's edit, the routed reset paths already had 117.0 ps
or more against their bound at SS, apart from the four completion readies,
which one AND3x1 drove over four long wires (-27.5 ps); the repair sized
that gate to AND3x4 and buffered its net. After the repair, the twelve paths
from ``rst_n`` have 116.7 ps (``rp3_vdt_valid``) to 276.5 ps
(``fab2_cpl_ready``) of slack at SS against the 0.5 ns bound, and no pin of
the top breaks a slew or capacitance limit.

Sign-off
--------

The whole sign-off run of the second attempt's layout with the flow of
bef59df (``signoff run signoff/tournus_eco.toml --record``, 02:29 to 02:52
UTC) failed on one item alone: ``frozen.except`` named ``_08743_``, which
the repair had resized (INVx1 to INVx2) and which kept its place, and an
except name that matches no change fails. The table of 8a7cc1a listed it
because a resized 1.0 cell is free to move in the repair's legalization.
b0088c5 takes it off the list, and the run was made again on the
same layout (``signoff run signoff/tournus_eco.toml --record --out
build/signoff/tournus_eco_r2 -j 8``, 03:00 to 03:38 UTC): **SIGNOFF PASS**,
30 passed; not applicable antenna (the kit has no antenna rules), rebuilt,
faults and record. Its figures equal the first run's, apart from the RTL
simulation's time:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - setup, func (capture, shift)
     - +53.2 ps (+70.3, +1,611.8)
     - +149.0 ps (+279.5, +1,679.5)
     - +196.1 ps (+320.6, +1,720.6)
   * - hold, every mode
     - +24.5 ps
     - +16.5 ps
     - +9.1 ps

The ECO's goal, slack at most 5 ps below 1.0's sign-off (setup +54.3 ps,
hold +9.7 ps), is met: +53.2 ps against 49.3 and +9.1 ps against 4.7.
Cells: 10,414 placed in the top (1.1: 10,301), 541 added, 409 removed, 1
resized (``_08743_``), none moved; 2,475 nets rerouted; no router or DRC
violation (the deck on 255 of 1,275 windows); port skew 42.1 ps; clock slew
37.3 ps at TT; IR drop VDD 1.131% and VSS 1.292% (8.1 mV); power
150.8 mW, of which 146.9 mW in the slices and macros. The mutant draw left
its one known survivor, the equivalent epoch bit (``tb/README.rst``).

The release bars were then run on the same build from a clean checkout of
acef316 (``/work/relchk``, ``build/`` linked to this build's folder):
``signoff run signoff/tournus_slice_eco.toml --release -j 5``
(``build/signoff/release-slice-1.2``, 04:22 to 04:47 UTC) gave **SIGNOFF
PASS**, 30 passed, ``record`` 19 of 19 items; ``signoff run
signoff/tournus_eco.toml --release -j 6`` (``build/signoff/release-top-1.2``,
04:47 to 05:35 UTC) gave **SIGNOFF PASS**, 31 passed, ``record`` 21 of 21
items, ``levels`` passed.

Own checks and hand-off
-----------------------

``make eco-signoff-top`` (02:28 to 03:18 UTC, beside the first sign-off
run) ran the own checks on the two 1.2 layouts: ``make eco-scan-check``
(every chain of both levels traced and matched, SCAN CHECK PASS),
``make eco-xprop`` (XPROP PASS on the RTL and on the netlists),
``make eco-measure-activity``, then ``make eco-measure`` (MEASURE PASS, 34
pass and 15 information only) and ``make eco-handoff``. The last two read
the top's sign-off run, so they ran again against the passing one
(``make eco-measure eco-handoff ECO_TOP_RUN=build/signoff/tournus_eco_r2``,
03:39 to 04:01 UTC): MEASURE PASS with the same figures, and the hand-off
in ``build/handoff-1.2`` (38 files for the slice, 56 for the top, each
``MANIFEST.txt`` opening with version 1.2 and naming the passing run).

``build/measure-1.2/summary.txt``:

- flat setup +26.9 ps at SS and hold +5.0 ps at FF in every mode; across the
  slice boundary +83.6 ps and +27.7 ps;
- insertion from the top root 421.2 ps (``clk``) and 461.6 ps
  (``axil_clk``) at SS, 294.7 and 296.0 ps at FF; inside a slice 298.4 and
  199.3 ps;
- skew of ``clk`` over both levels 86.4 ps at SS and 65.7 ps at FF;
- SLVT share 9.91% (slice), 10.02% (top), 9.92% (all);
- IR drop at 1.25 times the virus over both levels: VDD 1.305%, VSS 1.372%
  (top VDD 0.881%, VSS 1.004%; slice 0.424%, 0.368%).

Not done
--------

- The release run of 1.2 (``make signoff`` from a clean checkout of
  b0088c5 with an empty build folder) started at 02:38 UTC and had not ended
  when this record was written.
