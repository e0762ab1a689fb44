Top against corrected slice views, with the ECO stage in its route (top-05)
===========================================================================

``make top-final TOP_WORK=build/flow_top05 SLICE_VIEWS=build/views08b`` (6
threads) from 887c248's flow files: slice-08's final layout with views
written again without input drivers (design review F12), the SDC's 15 ps
more uncertainty on the slices' clock pins, and the ECO stage of
``flow/eco.mk`` after detailed routing. Whole sign-off run:
``signoff run signoff/tournus.toml -D top_work=build/flow_top05 -D
slice_views=build/views08b --record --out build/signoff/top-05 -j 6``.

Stages (flow logs)
------------------

* Bus hold stage after global routing: FF hold -45.8 ps on 35 endpoints
  (the root-port inputs into the slices, now seen) to +6.1 ps, 78 cells;
  SS hold -7.0 ps to +10.1 ps, 20 cells; setup at SS +6.6 ps.
* Detailed routing: 54 min 33 s; markers after each pass 2,429, 331, 213,
  9, 1, 1, 0.
* ECO stage on the routed database: FF hold +1.6 ps before, 25 cells;
  at SS setup -0.1 ps and slew over the limit on a few pins before, 56
  cells; its detailed routing took 40 min 40 s (markers 1,126, 111, 105, 0).
  Both corners after it: setup +6.2 ps at SS, hold +8.0 ps at FF.

Sign-off (top-05)
-----------------

=============================  ==========================  ==========================
item                           top-04                      top-05
=============================  ==========================  ==========================
setup at SS                    +36.5 ps                    +6.2 ps
hold                           -3.9 ps (one scan hop)      +8.0 ps
slew                           9 pins, 0.2247 ns           0 pins, worst 0.161 ns
port skew at SS                37.0 ps                     50.96 ps (limit 50)
IR drop                        1.29%                       1.29% (8.1 mV)
power                          150.8 mW                    150.9 mW
levels                         read slice-08 (FAIL)        read slice-08c (PASS)
DRC, LVS, equiv, gatesim       pass                        pass
verdict                        FAIL                        FAIL: clocks, and the pending rows of slack,
                                                           electrical and levels, which no longer fail
=============================  ==========================  ==========================

The rows for slack, electrical and levels are removed from
``signoff/pending``. The one real miss is port skew: the tree feeds the
east spine ports' registers from a branch placed west of them, and
``g_spine[2].u_spine_port.spine_cpl_valid`` came 51.0 ps after the mean
register at SS.

A first attempt at that (top-07, from top-06's placement, stopped): after
the tree, each port register more than 25 ps from the mean at SS was hung
on a buffer of its own from the tap nearest the mean. At the tree stage's
estimate 33 of 69 port registers were that far off, up to 135 ps late on
``g_spine[3]``'s completion tags; every tap within 150 um of those
registers was itself late, so they came out at 485 to 488 ps against a
mean of 364 ps, worse than before. The change was taken out again.

Flat timing (``make measure-timing`` on slice-08 and top-05, build/measure05)
-----------------------------------------------------------------------------

Boundary hold at FF rose from -12.1 ps to -4.0 ps (``rp1_req_sid[10]`` to
``u_slice1/u_intake.p0_sid[10]``). Flat timing leaves out the top's wire on
nets that cross into a slice (``input267/Y`` drives 0.4 fF there, against
about 8 fF in the top's run), which makes that data about 8 ps early. The
worst flat hold, -9.0 ps at FF, is on fabric completion inputs into the
top's spine registers, which sign-off reads met: flat timing takes the
ports' reference from the mean arrival of both levels' registers (229.7 ps
at FF). Shift-mode hold is +7.6 ps (was -3.9 ps). Setup +17.3 ps at SS,
skew 87.9 ps at SS and 82.9 ps at FF. Both are listed in
``signoff/pending``.
