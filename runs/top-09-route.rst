Top against slice-10 with the tree corrections and the port ECO (top-09)
=======================================================================

``make top-final top-views TOP_WORK=build/flow_top09
SLICE_VIEWS=build/flow_slice10/views`` (8 threads) from synthesis, against
slice-10's final views and GDS, with ``flow/top/clock_fix.tcl`` after the
tree and ``flow/scripts/port_clock_eco.tcl`` in the ECO's fast session. It is
the third attempt at the top's port skew. The ECO stopped once on an emptied
leaf (``DRT-0222``, fixed in 4127b68) and was run again from the routed
database by the same commands as the route target. Sign-off:
``signoff run signoff/tournus.toml -D top_work=build/flow_top09 -D
slice_views=build/flow_slice10/views -D slice_work=build/flow_slice10
--record --out build/signoff/top-09 -j 6``.

Stages (flow logs)
------------------

* Tree stage: ``clock_fix.tcl`` moved seven branch buffers and four far
  registers (``g_spine[2].u_spine_port.spine_cpl_valid`` from 92.3 um to
  14.7 um of its leaf) and re-tapped ``clkbuf_3_5_0_clk_regs`` (69
  registers, 298.1 to 254.6 ps). Seven delay buffers ahead of the tree;
  both levels' registers spread over 90.2 ps (SS) and 68.1 ps (FF) at the
  estimate.
* Hold stage after global routing: FF -34.9 ps to +10.1 ps (32 cells), SS
  -8.6 ps to +13.9 ps (13 cells), setup at SS +9.6 ps.
* Detailed routing: 37 min 34 s, markers 3,329 / 491 / 303 / 1 / 0.
* ECO, fast session: eight port registers moved (``g_spine[2]``'s tags 0 to
  5 from -39 ps to an estimated +17 ps at FF, tags 13 and 15 to -15 ps), the
  emptied ``clkbuf_leaf_78_clk_regs`` removed, 58 hold buffers. Slow
  session: 53 slew misses, 63 buffers. Its detailed routing: 43 min 24 s,
  markers 1,506 / 105 / 91 / 4 / 4 / 0. Both corners after it: setup
  +54.3 ps at SS, hold +9.7 ps at FF.

Sign-off
--------

=============================  ==========================  ==========================
item                           top-05                      top-09
=============================  ==========================  ==========================
port skew at SS                50.96 ps (limit 50)         40.2 ps (``g_spine[2]``'s tag 13)
port skew at TT, FF            n/a                         32.8 ps, 29.2 ps
clock slew at TT               n/a                         37.4 ps
clock skew                     n/a                         97.6 ps
setup at SS                    +6.2 ps                     +54.3 ps
hold                           +8.0 ps                     +9.7 ps at FF
data slew                      0 pins, worst 0.161 ns      0 pins, worst 0.176 ns
IR drop (VDD, VSS)             1.29%                       1.13%, 1.29%
power                          150.9 mW                    151 mW
=============================  ==========================  ==========================

The quick run of clocks, electrical and slack (``--only
lock,clocks,electrical,slack --out build/signoff/top-09-clocks``) read
every item as passed and failed only the pending row of port skew, which
no longer failed. The row was removed, and ``signoff/pending`` is empty.

Flat timing (``make measure-timing`` on slice-10 and top-09, build/measure10)
-----------------------------------------------------------------------------

With the stitched boundary nets, every flat figure passes: setup +27.5 ps
at SS, hold +4.8 ps at FF, boundary hold +28.2 ps at FF, clk skew 86.1 ps
(SS) and 65.6 ps (FF), insertion 421.2 ps (SS). The top has 10,282 cells
and 70.35% utilization (``make measure``).

Verdicts after the pending rows were removed
--------------------------------------------

The slice's sign-off run again on slice-10 (``--out
build/signoff/slice-10b -j 6``) gave SIGNOFF PASS. The top's whole run
again on top-09 (``--out build/signoff/top-09b -j 8``) passed 28 checks,
DRC, LVS, IR and clocks among them, and failed only ``levels``, which read
the slice's first run (``build/signoff/slice-10/report.json says FAIL``)
rather than slice-10b. Neither level is signed off by the closing run yet.
