Slice with a hold margin of 10 ps (slice-09)
============================================

``make slice-final slice-views SLICE_WORK=build/flow_slice09`` (8 threads)
from b00a4ab's flow files, from synthesis: the slice-08 floorplan and route
settings with ``HOLD_SLACK_MARGIN`` back at 10 ps, and 10 ps more on the
root-port inputs in the flow mode of ``constraints/tournus_slice.sdc``
(``set_input_delay -min -10``; sign-off's modes keep 0). The views were
written from the SDC without input drivers (design review F12). Whole
sign-off run: ``signoff run signoff/tournus_slice.toml -D
slice_work=build/flow_slice09 --record --out build/signoff/slice-09 -j 7``.

Figures
-------

===========================================  ==========================  ==========================
item                                         slice-08                    slice-09
===========================================  ==========================  ==========================
hold margin of the flow                      20 ps                       10 ps, root-port inputs 20 ps
cells (no fill, taps or decap)               30,383                      27,725
cell area                                    4,931.7 um2                 4,656.5 um2
utilization (``make measure``)               55.86%                      54.41%
SLVT share of cells                          8.94%                       9.82%
router markers after passes 0 to 4           7,771 / 779 / 414 / 15 / .  5,031 / 618 / 369 / 1 / 0
detailed route                               2 h 44 min                  1 h 56 min
whole flow with views                        about 3.5 h                 2 h 39 min
sign-off setup at SS                         +30.3 ps                    +25.4 ps
sign-off hold at FF                          +15.4 ps                    +3.0 ps (rp_req_sid[6] to u_intake.p0_sid[6])
worst scan hop hold at FF                    over 15 ps                  +5.8 ps
IR drop                                      0.338%                      0.334%
power                                        31.79 mW                    31.78 mW
sign-off verdict                             PASS (slice-08c)            FAIL: clocks only
===========================================  ==========================  ==========================

The lower margin took 2,658 cells out (the repair buffers of scan hops) and
the utilization to 54.41% against the planned 54%. Routing converged faster
with fewer cells: one marker was left after the third pass.

The miss: clock slew at TT
--------------------------

Sign-off failed only ``clocks``: 70.7 ps of clock slew at TT against 60 ps
on ``u_intake.skid_dir[1]``, four of 5,833 clock pins over, in every mode.
The gated skid clock (``u_intake.skid_clk``, 40 registers) got a small
H-tree of its own, whose level-3 buffers drove their own registers within
25 um and also two to ten registers 73 to 96 um away
(``clknet_3_5_0_u_intake.skid_clk`` from 21.2, 35.9 um to ``skid_dir[0]``
and ``skid_dir[1]`` at 38, 115 um). Sinks up to 60 um from their driver
stayed at 55 ps or less at TT. The tree builder repairs only against the
SDC's 200 ps data limit, and placement put the skid registers near the
logic that they feed, far apart.

Fix (5df79c0): ``flow/scripts/clock_leaf_repeaters.tcl``, run by the
slice's ``clock_post.tcl`` right after the tree is built, moves every
register, gate or macro clock pin that lies more than 65 um from its leaf
driver onto a BUFx12 placed halfway to it, one for each group of such pins.
On slice-09's final database it finds exactly the four skid groups (16
pins, ``skid_sid``, ``skid_tag``, ``skid_dir``). The post-tree repair and
legalization then run as before. Run slice-10 builds the slice with it.
