eco-1.1-slice: the FAULT_COUNT change as an ECO on the final 1.0 slice
=======================================================================

The 1.0 slice was rebuilt from the committed sources (``make slice-final
slice-views``) and the change of ``eco/tournus-1.1.patch`` was put into its
final database by the stages of ``flow/eco/functional.mk``, run stage by
stage on 2026-12-24 in a working checkout (not yet one ``make signoff``
from a clean checkout). The sign-off run is ``signoff run
signoff/tournus_slice_eco.toml --record`` on that build
(``build/signoff/tournus_slice_eco``). Version 1.1 of the slice is **not
signed off**: 25 checks passed, and routing, drc, lvs and gatesim failed.

What the ECO did
----------------

``flow/eco/cones.py`` compared the 1.0 netlist with the patched one at
every register input and output port. 11,254 of 12,678 points had logic of
the same structure; of the other 1,424, random simulation told 16 apart and
ABC's SAT sweeping proved the remaining 1,408 equal. The 16 changed points
are the D inputs of ``spine_cfg_rdata[15:0]``; the 16 ``fault_count``
registers are new. Their fan-in cones, 224 cells, were copied into the
layout and the old read mux, 83 cells, was swept.

::

   functional_eco: 16 registers and 224 cells added, 0 ties, 83 cells removed
   functional_eco: new cells placed, 2.9 um at most from their first places
   functional_eco: 16 registers enter the chain after u_window_check.row_read_bank\[1\]$_DFF_P_,
     before u_registers.stage_word\[2\].value\[23\]$_SDFF_PN0_; 5849 flops in the chain
   functional_eco: u_registers.fault_count\[3\]$_SDFFE_PP0P_ on leaf clknet_leaf_12_clk_regs, 5.3 um ...

The new registers are SDFHx1 scan flops on the slice's chain and all 16
hang on ``clknet_leaf_12_clk_regs``, a leaf of the ungated register tree.
The first extraction showed seven slew misses at SS (up to 236 ps against
200 ps) on 1.0 nets that the copied cones loaded, and setup fell to
+16.7 ps. The repair stage at SS (``flow/eco/repair_eco.tcl``) added five
buffers; setup returned to +27.9 ps.

Routing holds every untouched wire: in a scratch session from the DEF the
other nets become special wiring, only the changed nets are routed, and
their wires are spliced back (``route_changed.tcl``, ``def_wires.py``,
``splice_wires.tcl``). Held nets whose M1 or M2 wires cross a pin of a new
cell are routed again as well (155 in the edit). Both routing sessions
ended with no router marker.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 (sign-off record)
     - 1.1 ECO (this run)
   * - setup, SS
     - +27.5 ps
     - +27.9 ps
   * - hold, FF
     - +3.8 ps
     - +3.6 ps
   * - hold, SS
     - (not recorded)
     - +10.3 ps
   * - cells added / removed / resized / moved
     -
     - 245 / 83 / 0 / 0
   * - nets rerouted
     -
     - 625
   * - IR drop
     - 0.340%
     - 0.340%
   * - power
     - 31.77 mW
     - 31.80 mW
   * - cell area
     - 4,650.3 um2
     - 4,668.1 um2

``frozen`` passed: outline, ports, pins, pin order, placement (the 83 swept
cells listed under ``except``) and the clock tree (the 16 new sinks under
``except``). ``equiv`` against the resynthesized patched RTL and ``rtl``
against the patched RTL passed, as did slack, clocks, electrical, ir,
power, the bench and mutants.

Time on this machine, with the top's stages running beside it: edit 3 min,
routing of the edit 7 min, splice 1 min, each report 1 min, repair 1 min,
its routing 7 min, final report and GDS 2 min, views 2 min.

What failed
-----------

::

   FAIL  routing  rules/Corner_Spacing/M3: 91 ... _00325_ and clknet_2_1__leaf_u_registers.stage_word[3].u_gate.gated_clk ...
                  shorts: 1 shorts: clknet_0_u_registers.stage_word[1].u_gate.gated_clk to eco_net_15 on M5
   FAIL  drc      rule/M3.S.6: 45 of 'Min. corner-to-corner spacing between two M3 : 20nm'
   FAIL  lvs      shorts: clknet_0_u_registers.stage_word[1].u_gate.gated_clk to eco_net_15
   FAIL  gatesim  final/test=workload: slice 3 FAULT_COUNT reads 00000f13, expected 3860 to 3860

The router does not hold its new wires to the corner-spacing and
end-of-line rules against special wiring, so the wires that it made met
held ones at those rules, and in one place on M5 it shorted to a held
clock net. ``drt::check_drc`` on the 1.1 database finds 543 markers, most
of them between a rerouted and a held net; the same check on the 1.0 slice,
which sign-off passed, finds 364, of which only 15 are corner spacing
against 142 here, so corner spacing is the ECO's mark.

A second attempt, run by hand on a copy and not part of the flow, released
the 351 nets that those markers name and routed them with the changed ones
(786 nets, no router marker at the end). ``check_drc`` then found 337
markers, 190 of them corner spacing: releasing the named nets moved the
misses to their new neighbours rather than removing them. The cause lies in
how the router meets the held special wiring, which is the next thing to
read (its corner-spacing rule against special shapes) before a third
attempt.

In gate-level simulation FAULT_COUNT reads one fewer than the bench's
exact bound, on the patched synthesized netlist (seed 3) and on the 1.1
layout netlist (seeds 1 and 2); the RTL runs pass. The cause is not found:
either a faulted verdict is lost at a boundary of the count, or the bench's
bound counts a verdict that the port rule leaves free. Both stand in
``signoff/pending``.
