eco-1.2-top: the reset of the handshake ports as an ECO on the final 1.0 top
============================================================================

The 1.0 slice and top were rebuilt from the committed sources in a working
checkout (``make slice-final slice-views``, then ``make top-views`` beside
``make eco-slice``), and ``eco/tournus-1.2.patch`` was put into both final
1.0 databases by the stages of ``flow/eco/functional.mk``, run one by one on
2026-12-25 and 26, from 19:49 UTC. The slice's part of the patch is 1.1's,
and its ECO gave 1.1's figures again. The top is routed but its sign-off
run has not been made.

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
(8 taps), so that each port's path is one wire from the pin. Placement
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
   * - edit
     - 446 cells added, 409 removed, 865 nets
     - 999 s, markers 3,540, 421, 218, 8, 0
     - -255.5 ps, +24.4 ps
     - +50.6 ps, +9.9 ps
   * - first repair
     - 83 buffers for slew, 45 of the ECO's cells resized, 121 nets
     - 1,143 s, markers 3,117, 210, 92, 6, 6, 0
     - -33.6 ps (``rp0_vdt_valid``), +25.6 ps, slew up to 417 ps
     - +134.0 ps, +9.2 ps
   * - second repair (a probe, not in the flow)
     - 7 buffers for slew, 1 resized, 14 nets
     - 1,255 s, markers 3,064, 199, 60, 4, 4, 0
     - -54.5 ps (``rp0_vdt_valid``), +25.7 ps, slew up to 386 ps
     - +114.4 ps, +9.1 ps

The repair at SS keeps every 1.0 cell as it is (``ECO_KEEP_CELLS``) and
holds a setup margin of 50 ps (``ECO_SETUP_MARGIN``), the ECO's goal. The
first repair ended at +34.5 ps on estimated parasitics, and the route made
the reset wires through the channels longer than estimated: ``rp0_vdt_valid``
ended 33.6 ps short and three long-wire buffers saw slews of 293 to 417 ps.
A second repair on the routed and extracted layout (the same script on
``7_3_repaired.odb`` with its SPEF, into ``7_5_repaired.odb``) ended at
+52.1 ps on its estimates, and the route left ``rp0_vdt_valid`` 54.5 ps
short with the same three slews, so it is not part of the flow. The three
slews are on long-wire buffers in the 10 um channels between the slices
(``wire6415`` at x 185 um, ``wire6386`` at 286 um, ``wire6411`` at 393 um),
on the reset taps' way to the south ports. Both repairs time those new wires
on placement estimates, and the routed wires came out slower. Why (layer
assignment or detours in the channels) has not been read from the layout
yet, and the top is not signed off until that is mended.

Two tries failed before the first repair. With ``dont_touch`` on the 1.0
cells already in the slew repair, it could not buffer before their pins
(RSZ-3006). With the slew repair free, it resized the 1.0 inverter
``_08743_`` (INVx1 to INVx2) in place, and the legalizer, with every 1.0
cell locked, left three overlaps (DPL-0033). The repair now keeps the 1.0
cells only for the setup repair, leaves a resized 1.0 cell free to move,
and the ``[frozen]`` table lists ``_08743_`` under ``except``. A repair that
starts from one before it clears the ``dont_touch`` that its database
carries.

Not done
--------

The top's final database, its views, its whole sign-off run, the own checks
on the 1.2 layouts (scan, X-propagation, flat timing, IR at 1.25 times) and
the 1.2 hand-off have not been run. The slice's whole sign-off run gave
SIGNOFF PASS (``build/signoff/tournus_slice_eco``): 29 checks passed, setup
+26.9 ps at SS, hold +4.0 ps at FF, 27,805 cells, 254 added, 83 removed,
none resized or moved, 4,608 nets rerouted, 31.8 mW.
