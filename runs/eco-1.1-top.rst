eco-1.1-top: the register block's change as an ECO on the final 1.0 top
=======================================================================

The 1.0 top was rebuilt from the committed sources (``make top-views``)
and the top's part of ``eco/tournus-1.1.patch`` (slice window w 0 to 6,
``ID`` 0x5350_4302) was put into its final database by the stages of
``flow/eco/functional.mk``. The first attempt (bac4d0d, 2026-12-24) held
every untouched wire and failed routing and drc as the slice's did
(``runs/eco-1.1-slice.rst``), with 147 corner-spacing and 20 end-of-line
markers. The second run used the flow of c1d5421 (routing in place,
design review E5): ``make eco-top-final`` on 2026-12-25 in a working
checkout, against the slice's 1.1 views and GDS of the run in
``runs/eco-1.1-slice.rst``; the sign-off run is ``signoff run
signoff/tournus_eco.toml --record`` (``build/signoff/tournus_eco``).
Version 1.1 of the top is **not signed off** in that run: 29 checks passed
and ``electrical`` failed on slew (below).

What the ECO did
----------------

``flow/eco/cones.py`` compared 4,266 points: 3,169 had logic of the same
structure, random simulation told 30 of the other 1,097 apart, SAT sweeping
proved 1,059 equal and left 8 open, which were taken as changed. The 38
changed points are the D inputs of ``rdata[31:0]``, ``rvalid``, ``bvalid``,
``read_response_error``, ``write_response_error`` and ``slice_state[0]``
and ``[2]`` of ``u_register_block``; the command and strobe registers,
whose write decode also changed in the RTL, were proved unchanged, since
the slice window never holds their addresses. 402 cells were copied in and
408 swept; in the first attempt the repair at SS added four buffers for four slew
misses of up to 215 ps on copied nets.

Routing in place
----------------

The edit session changed 806 nets; with the 1,264 nets on scan flops' SE
and SI pins they were routed in place in 1,524 s (markers 3,429, 391, 202,
0 after the passes). The repair at SS (setup +53.0 ps, hold +25.4 ps before
it) added nine cells for slew and routed 18 changed nets and 1,573 scan
nets in 1,068 s, with no marker left. Sign-off counts 411 cells added, 408
removed, none moved or resized, and 2,325 nets rerouted.

Results
-------

Worst slack at each mode and corner (``slack`` of sign-off; 1.0 from
``signoff run signoff/tournus.toml --only slack`` on the rebuilt 1.0 top,
``build/signoff/slack-1.0-top``):

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup 1.0
     - setup 1.1
     - hold 1.0
     - hold 1.1
   * - func
     - SS / TT / FF
     - +54.3 / +169.5 / +221.7 ps
     - +53.9 / +168.0 / +220.4 ps
     - +27.8 / +17.5 / +9.7 ps
     - +25.9 / +16.8 / +8.8 ps
   * - capture
     - SS / TT / FF
     - +70.4 / +311.3 / +357.8 ps
     - +68.7 / +311.1 / +355.5 ps
     - +27.8 / +17.5 / +9.7 ps
     - +25.9 / +16.8 / +8.8 ps
   * - shift
     - SS / TT / FF
     - +4,803 / +4,838 / +4,858 ps
     - +4,802 / +4,836 / +4,856 ps
     - +27.8 / +17.5 / +9.7 ps
     - +25.9 / +16.8 / +8.8 ps

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 (sign-off record)
     - 1.1 ECO (this run)
   * - cells added / removed / resized / moved
     -
     - 411 / 408 / 0 / 0
   * - nets rerouted
     -
     - 2,325
   * - router markers at the end
     - 0
     - 0 (edit and repair)
   * - IR drop, worst rail (VSS)
     - 1.290% (VDD 1.130%)
     - 1.292% (VDD 1.13%, ``ir/VDD.log`` of this run); an earlier
       version of this table set 1.292% against 1.0's VDD figure and
       read a rise that is not there
   * - power, with the four slices at 31.8 mW each
     - 150.7 mW
     - 150.8 mW
   * - cell area
     - 1,407.7 um2
     - 1,407.7 um2

Time on this machine, beside the slice's and the release run's work: edit
with its routing 26 min, each report under 1 min, repair with its routing
19 min, final report and GDS 4 min, views 2 min; the sign-off run took 32
min with ``-j 7``.

What failed
-----------

::

   FAIL  electrical  slew/func/SS: 7 pins over; worst _07837_/A 0.2031 ns (at most 0.2), _09707_/B 0.203 ns

The repair stage ran ``repair_design`` without the flow's margins, and the
in-place route after it lengthened wires a little: seven pins ended 1.8 to
3.1 ps over the 200 ps limit at SS. f637085 gives the repair the flow's
margins (``repair_design_helper``, ``SLEW_MARGIN`` 20), as every repair of
1.0 has. Counted on the final layouts with the limit lowered, 34 pins of
the top and 18 of the slice lie over 160 ps, so the margin buffers a few
more nets at each level. ``levels``, ``gatesim``, ``routing``, ``drc``,
``lvs``, ``frozen``, ``equiv``, ``rtl`` and ``mutants`` passed; ``mutants``
left one survivor (``g_spine[0].u_spine_port.message_epoch[3]``
inverted), the equivalent epoch bit that ``tb/README.rst`` argues for 1.0.

Repair with the margin (f637085), partial
-----------------------------------------

On 2026-12-25 the top's repair stage of f637085 ran again from the same
7_1_edit.odb (by hand, with the commands that ``make eco-top-final`` gives
for that stage and the final report), against the slice views of c1d5421.
It added 25 cells for slew and routed them in place (1,464 s, no marker
left). ``signoff run signoff/tournus_eco.toml --only
electrical,slack,frozen,goals,routing,lvs`` (``build/signoff/tournus_eco_fix``):
electrical passed all 28 items (the pending row then failed as stale),
slack 54 of 54 (setup +53.5 ps at SS, hold +8.8 ps at FF), frozen, routing
and lvs passed; 427 cells added, 408 removed, 2,343 nets rerouted. goals
could not be judged in a partial run (the bench figures were not
measured). This is not a sign-off of 1.1: the slice with f637085, the
whole runs of both levels and the release run are still to come.
