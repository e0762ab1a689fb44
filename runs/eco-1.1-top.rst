eco-1.1-top: the register block's change as an ECO on the final 1.0 top
=======================================================================

The 1.0 top was rebuilt from the committed sources (``make top-views``)
and the top's part of ``eco/tournus-1.1.patch`` (slice window w 0 to 6,
``ID`` 0x5350_4302) was put into its final database by the stages of
``flow/eco/functional.mk``, run stage by stage on 2026-12-24 beside the
slice's ECO (``runs/eco-1.1-slice.rst``). The edit, its routing and the
repair timed the slice with its 1.0 views, whose abstract equals the 1.1
one byte for byte; the final report, the GDS merge and the sign-off run
(``signoff run signoff/tournus_eco.toml --record``,
``build/signoff/tournus_eco``) used the slice's 1.1 views and GDS. Version
1.1 of the top is **not signed off**: 26 checks passed, and gatesim,
routing, drc and levels failed.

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
408 swept; the repair at SS added four buffers for four slew misses of up
to 215 ps on copied nets. Routing held every untouched wire, and released
323 held nets that crossed a pin of a new cell.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 (sign-off record)
     - 1.1 ECO (this run)
   * - setup, SS
     - +54.3 ps
     - +53.4 ps
   * - hold, FF
     - +9.7 ps
     - +9.6 ps
   * - hold, SS
     - (not recorded)
     - +23.2 ps
   * - cells added / removed / resized / moved
     -
     - 406 / 408 / 0 / 0
   * - nets rerouted
     -
     - 1,536
   * - IR drop
     - 1.130%
     - 1.118%
   * - cell area
     - 1,407.7 um2
     - 1,407.3 um2

``frozen``, ``equiv``, ``rtl``, ``lvs``, slack, clocks, electrical, ir and
the goals passed. The power figure, 23.6 mW, leaves out the four slices,
whose own 1.1 run did not pass; 1.0's 150.7 mW counted them (4 x 31.8 mW
from the slice's run).

What failed
-----------

::

   FAIL  routing  rules/Corner_Spacing/M3: 94 ... _00023_ and _00093_ at 92.367 209.113 um ...
   FAIL  drc      rule/M3.S.6: 119 of 'Min. corner-to-corner spacing between two M3 : 20nm'
   FAIL  levels   tournus_slice: no run of its own has judged this GDS
   FAIL  gatesim  synth/test=workload: slice 0 FAULT_COUNT reads 00000aaf, expected 2737 to 2737

Routing and drc have the cause given in ``runs/eco-1.1-slice.rst``: the
router does not hold its new wires to the corner-spacing and end-of-line
rules against the held special wiring. levels fails because the slice's
1.1 run failed. The gate-level off-by-one of ``FAULT_COUNT`` is the
slice's, seen here through the top's bench.
