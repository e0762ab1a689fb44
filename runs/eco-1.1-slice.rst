eco-1.1-slice: the FAULT_COUNT change as an ECO on the final 1.0 slice
=======================================================================

The 1.0 slice was rebuilt from the committed sources (``make slice-final
slice-views``) and the change of ``eco/tournus-1.1.patch`` was put into its
final database by the stages of ``flow/eco/functional.mk``. Three routing
methods were tried (below). The third, routing in place, is the flow of
c1d5421: ``make eco-slice-final`` ran it on 2026-12-24/25 in a working
checkout on the rebuilt 1.0 build (``/var/cache/tournus-11``), and the
sign-off run is ``signoff run signoff/tournus_slice_eco.toml --record`` on
that build (``build/signoff/tournus_slice_eco``): **SIGNOFF PASS**, 29
checks passed, not applicable antenna, rebuilt, levels, faults and record.
The release run (one ``make signoff`` from a clean checkout) is recorded
apart, in ``runs/release-1.1.rst`` once it has run.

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
In the first attempt (below) the first extraction showed seven slew
misses at SS (up to 236 ps against 200 ps) on 1.0 nets that the copied
cones loaded, and setup fell to +16.7 ps before the repair stage.

Routing: three attempts
-----------------------

1. Changed nets alone, every other wire held (commit bac4d0d). In a scratch
   session from the DEF the other nets became special wiring, only the
   changed nets were routed, and their wires were spliced back. The router
   ended with no marker of its own, but it does not hold new wires to the
   corner-spacing and end-of-line rules against special wiring: sign-off
   found 121 corner-spacing, 30 end-of-line and 28 spacing markers and one
   M5 short (``clknet_0_u_registers.stage_word[1].u_gate.gated_clk`` to
   ``eco_net_15``); ``drt::check_drc`` found 543 markers (142 corner
   spacing) against 364 (15) on the 1.0 slice.
2. The same, with the 351 held nets that those markers named released and
   routed with the changed ones (by hand, on a copy, not in the flow): 337
   markers, 190 of them corner spacing. Releasing moved the misses to new
   neighbours.
3. In place (4011482, c1d5421), as the 1.0 closure ECO routes
   (``flow/scripts/eco_route.tcl``): the edit and repair sessions start
   incremental global routing before the first edit, so that the changed
   nets get guides (``GRT-0009 rerouting 386 nets``), and the detailed
   router starts from every wire of the database. Two runs of 28 and 32
   minutes stopped in the router's third pass on a scan flop's SE or SI pin
   without an access point (DRT-1231; five pins, all SE or SI of SDFH
   flops). The nets on those pins (6,074 in the edit, 6,145 in the repair)
   now lose their 1.0 wires before the route and are routed afresh; the
   router then ended with no marker in both sessions (edit: 6,495 markers
   after the first pass, 1,034 after the second, 0 at the end; repair:
   4,940, 703, 538, 7, 6, 6, 0). The router also rewrites wires of other
   nets near its work: sign-off counts 4,592 nets rerouted, against 387
   that the edit changed. The placement, the clock tree's cells and every
   1.0 cell stay (``frozen``).

Results
-------

Slack at each mode and corner, worst path (``slack`` of sign-off; 1.0 from
``signoff run signoff/tournus_slice.toml --only slack`` on the rebuilt 1.0
slice, ``build/signoff/slack-1.0-slice``):

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup 1.0
     - setup 1.1
     - hold 1.0
     - hold 1.1
   * - func, capture
     - SS
     - +27.5 ps
     - +27.4 ps
     - +10.4 ps
     - +10.4 ps
   * - func, capture
     - TT
     - +168.7 ps
     - +168.5 ps
     - +6.7 ps
     - +7.1 ps
   * - func, capture
     - FF
     - +230.4 ps
     - +230.3 ps
     - +3.8 ps
     - +4.1 ps
   * - shift
     - SS / TT / FF
     - +5,646 / +5,759 / +5,816 ps
     - +5,646 / +5,759 / +5,817 ps
     - +10.4 / +6.7 / +3.8 ps
     - +10.4 / +7.1 / +4.1 ps

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 (sign-off record)
     - 1.1 ECO (this run)
   * - cells added / removed / resized / moved
     -
     - 243 / 83 / 0 / 0
   * - nets rerouted
     -
     - 4,592 (387 changed by the edit, 4 by the repair)
   * - router markers at the end
     - 0
     - 0 (edit and repair)
   * - IR drop
     - 0.340%
     - 0.340%
   * - power
     - 31.77 mW
     - 31.80 mW
   * - cell area
     - 4,650.3 um2
     - 4,667.7 um2
   * - registers / chain length
     - 5,833
     - 5,849

The repair at SS (``flow/eco/repair_eco.tcl``) found no slew, hold or setup
miss after the in-place route (setup +27.1 ps, hold +10.2 ps at SS) and
added three buffers for slew on nets that the copied cones load.

Time on this machine, with the release run's routing beside it: edit with
its routing 46 min (the router 2,752 s), each report 1 min, repair with its
routing 54 min (3,179 s), final report and GDS 4 min, views 2 min. The
sign-off run took 15 min with ``-j 5``.

Gate-level runs
---------------

The first run's ``gatesim`` failed: ``FAULT_COUNT`` read one below the
bench's exact bound (``slice 3 FAULT_COUNT reads 00000f13, expected 3860 to
3860`` in ``workload``; ``fault_count`` from the all-ones start and seeds 1
and 2). Gate-level runs start from a random or all-ones state, and in the
first edges of reset a port can show ``rp_vdt_valid`` with no grant. The
bench counted that as a faulted verdict, while ``rst_n`` clears the count.
The bench now counts a faulted verdict for ``FAULT_COUNT`` only at an edge
with ``rst_n`` high (design review E4); ``gatesim`` passed at both levels
(24 of 24 items here).

After this run
--------------

The top's run of the same flow failed on slew (``runs/eco-1.1-top.rst``),
and f637085 gives the repair stage the flow's margins. That changes the
slice's repair too: counted on this layout, 18 pins lie over 160 ps at SS,
so the margin buffers a few nets more. The figures above are those of
c1d5421; the slice has not yet been signed off with f637085.
