Top clock tree corrected after the builder (top-08)
===================================================

Run top-08 rebuilt top-06's tree stage and route from top-06's placement
(against slice-09's views), with ``flow/top/clock_fix.tcl`` (867888a) in
``clock_post.tcl``: ``make top-final TOP_WORK=build/flow_top08
SLICE_VIEWS=build/flow_slice09/views`` (6 threads). It is the second attempt
at the top's port skew, after the re-hang of top-07.

Cause
-----

top-06 failed port skew at 64.5 ps (SS) and clock slew on nine pins. Its
extracted clock arrivals, read with the flow's ``clock_arrival_ps`` on
sign-off's SS SPEF (they equal sign-off's to 0.1 ps), showed three faults
of the builder's tree, all in its geometry:

* ``g_spine[2].u_spine_port.spine_cpl_valid`` hung on a leaf 98 um away, at
  422.8 ps against a port mean of 354.0 ps, with 76 ps of clock slew at TT.
* The east spine ports' leaves hung from a level-3 buffer at x = 187 um
  through two wire repeaters (``wire5614`` at 256 um, ``wire5613`` at
  333 um), and their registers came 40 to 48 ps after the port mean.
* ``clkbuf_3_0_0_clk_regs`` stood at x = 129 um and drove 13 leaf buffers
  94 to 130 um away, whose inputs read 0.200 to 0.212 ns of slew.

Fix
---

``clock_fix.tcl`` runs right after the tree: a buffer that drives buffers
more than 90 um away moves halfway towards them; a register clock pin more
than 50 um from its leaf driver moves to the nearest leaf; a subtree whose
registers all come after the top's mean, and 25 ps after it on average,
takes its input from the branch net within 150 um that brings them nearest
the mean. At the tree stage it moved five branch buffers and three far
registers, and re-tapped ``clkbuf_3_5_0`` (77 registers, 292.2 to
252.2 ps) and ``load_slew5615`` (73 registers, 276.9 to 233.8 ps). The
spread of both levels' registers at the tree stage fell from 131.8 to
74.5 ps (SS) and from 110.2 to 55.7 ps (FF), with eight delay buffers ahead
of the top's tree in place of six.

Result on the routed layout (extracted, before the ECO)
-------------------------------------------------------

=================================  =====================  =====================
port registers, SS                 top-06 (signed off)    top-08
=================================  =====================  =====================
spread about their mean            -31.0 / +68.9 ps       -42.1 / +55.0 ps
worst register                     ``spine_cpl_valid``    ``u_reset.register_block_ready``
                                   of ``g_spine[2]``      (x = 90.7 um)
east spine ``g_spine[3]``          +41 to +48 ps          +7 to +10 ps
worst clock pin slew at TT         76.1 ps                37.2 ps
=================================  =====================  =====================

The east is repaired, but the west band, where 784 of the top's 1,493
registers lie, came later than before: ``clkbuf_3_3_0_clk_regs`` (not
moved, its farthest load 82 um away) drives 18 leaves, and
``register_block_ready`` sat on one of them at +55.0 ps. Three of
``g_spine[2]``'s tags were left on an early leaf at -42 ps. Port skew is
still over 50 ps, so attempt 2 alone does not close it.

Attempt 3 (``flow/scripts/port_clock_eco.tcl``, 796207c and 4127b68) works
on the extracted arrivals in the ECO's fast session: a port register more
than 25 ps from the port mean moves to the ungated leaf within 25 um that
brings it nearest. On top-08's routed layout it found a leaf within 2 to
14 um for each of the eight outliers, the worst left at an estimated
+22.4 ps at SS. It runs in top-09, and ``runs/top-09-route.rst`` gives its
result.

The ECO's detailed route of top-08 stopped with 103 markers left, spacing
between clock wires with a non-default rule and the rails (``eco_route:
103 routing violations are left``), after 40 min and a second attempt for
a pin without access. A third attempt that destroyed and routed again the
64 signal and clock nets named in the markers (796207c) ended with the same
103 markers after another 43 min, so it was taken out again. The cause was
not found; top-09's ECO routed clean at its first attempt. top-08 is not
carried further.
