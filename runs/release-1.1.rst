Release run of version 1.1 (release-1.1)
========================================

First attempt: ``make signoff`` of d33f672
------------------------------------------

``make signoff`` from a clean clone of d33f672 under ``/work``, with
``build/`` linked to an empty folder (``/var/cache/tournus-rel11``), started
2026-12-25 02:40 UTC. ORFS ran with 8 threads throughout, as
``flow/common/orfs.mk`` pins it. Beside it, a working checkout ran the
slice's and the top's ECO repair with 6 threads and their sign-off runs,
so the machine was shared until about 06:40.

It built version 1.0 of both levels, made the slice's ECO and its 1.1
views, and the 1.1 slice's whole sign-off run passed. The top's ECO then
stopped in its first step, the synthesis of the patched top: slang stopped
with ``Design elaboration failed``, since ``TOP_RTL`` held the patched
common files and the top's configuration adds the 1.0 ones, so that every
module of ``rtl/common`` was defined twice. No earlier run had synthesized
the patched top with the committed flow: the working checkout's netlist
came from before the ECO flow was committed, and make found it up to date.
8d923fe gives ``TOP_RTL`` the patched top files alone, and the recipe first
checks that the patch leaves ``rtl/common`` unchanged (a copy with one
common file changed was refused, by hand). Its log's last line:

::

    make: *** [Makefile:58: signoff] Error 1

The run is not a release run of 1.1: it did not reach the top's sign-off,
the own checks or the hand-off.

==========================================  ===============================
stage                                       time (2026-12-25, UTC)
==========================================  ===============================
1.0 slice, synthesis to GDS and views       02:41 to 04:08 (87 min)
1.0 top, synthesis to GDS and views         04:08 to 04:56 (48 min)
1.1 slice ECO: synthesis, cones             04:56 to 04:58
1.1 slice ECO: edit, with its route         04:58 to 05:58 (route 3,551 s)
1.1 slice ECO: repair, with its route       05:59 to 06:59 (route 3,480 s)
1.1 slice: final report, GDS, views         06:59 to 07:05
1.1 slice: whole sign-off run (``-j 6``)    07:05 to 07:17
1.1 top ECO: synthesis                      stopped, about 07:08
==========================================  ===============================

The slice's ECO reached the same figures as the working runs of the same
stages (the edit of c1d5421, whose edit stage f637085 left unchanged, and
the repair of f637085 with 6 threads): router markers after each pass
6,495 / 1,034 / 964 / 11 / 0 in the edit and 5,112 / 674 / 521 / 4 / 1 / 1
/ 0 in the repair, 14 cells added by the repair, and the same sign-off
figures to the picosecond as the working sign-off run of the f637085
slice. Each ECO session released the wires of every net on a scan flop's
SE and SI pins (6,074 and 6,144 nets), and the two detailed routes took 59
and 58 minutes, most of the two hours of the slice's ECO.

1.1 slice, sign-off
~~~~~~~~~~~~~~~~~~~

``signoff run signoff/tournus_slice_eco.toml --record -j 6`` in the release
run (``build/signoff/tournus_slice_eco``): **SIGNOFF PASS**, 29 passed; not
applicable antenna, rebuilt, levels, faults and record (``lock`` ran and
passed, since the clone stood under ``/work``). Its figures went into
``runs/signoff.csv`` (c958a0a). ``signoff run signoff/tournus_slice_eco.toml
--release -j 6`` from a second clean clone of c958a0a with the same build
folder (``build/signoff/release-slice-1.1``): **SIGNOFF PASS**, 30 passed
(``record`` among them); not applicable antenna, rebuilt, levels and faults.

===============================  ==========================  ==========================
figure                           1.0 (``runs/release-1.0``)   1.1, this run
===============================  ==========================  ==========================
placed cells                     27,634                      27,805
cells added / removed            n/a                         254 / 83
nets rerouted                    n/a                         4,608
registers                        5,833                       5,849
utilization                      54.38%                      54.48%
setup, worst (SS)                +27.5 ps                    +26.9 ps
hold, worst (FF)                 +3.8 ps                     +4.0 ps
port skew, ``clk``               24.2 ps (FF)                24.2 ps (FF)
clock slew at TT                 42.9 ps                     43.3 ps
data slew, worst at SS           0.179 ns                    0.164 ns
IR drop, worst rail (VDD)        0.340% (2.14 mV)            0.340% (2.14 mV)
power on the workload            31.77 mW                    31.80 mW
router and DRC violations        0, 0                        0, 0
mutants caught, all / control    90% / 90%                   90% / 90%
line, branch coverage            99.5%, 99.3%                99.5%, 99.3%
===============================  ==========================  ==========================

Setup and hold at every mode and corner are within the ECO's goals (at most
5 ps worse than 1.0): setup SS +26.9, TT +169.1, FF +230.6 ps; hold SS
+10.5, TT +7.0, FF +4.0 ps.

After this attempt
------------------

The top's ECO, its sign-off run, the own checks and the hand-off of 1.1
were not run by this ``make signoff``. As a check of the flow's remaining
steps on the same build, not a release run, the release checkout was moved
to 8d923fe and ``make eco-top eco-top-views`` ran by hand from 07:29: the
patched top synthesized (07:29), the edit added 402 cells and removed 408
(806 nets routed, detailed route 1,068 s, done 07:48), the repair added 25
cells (45 nets, route 1,113 s, done 08:08), and the slow report read setup
+53.5 ps and hold +25.8 ps at SS, the fast one hold +8.8 ps, the figures of
the working run; the views were written at 08:15 (``ECO_TOP_RC=0``). ``make
eco-signoff-top`` of 6441d70 was started on that build at 08:32 and had not
ended when this record was written, so the 1.1 top has no sign-off run
from this build.

A release run of 1.1 needs one ``make signoff`` from a clean checkout to
its end. On this machine this attempt spent 87 + 48 min on 1.0 and 128 min
on the slice's ECO; with the top's ECO (about 45 min), its sign-off (about
25 min), the own checks (about 35 min) and the ``--release`` runs, the
whole takes about 6 h 20 min, more than a session leaves for it.

49bb15d runs the steps that read nothing of each other side by side: the
1.0 top beside the slice's ECO (which needs only the 1.0 slice), and the
top's sign-off beside the own checks that read only the layouts. By this
attempt's times that saves the 48 minutes of the 1.0 top and about 20
minutes of the own checks.

A probe of a shorter ECO route, in the working checkout and not committed:
the slice's edit with only the SE and SI nets of the 356 scan flops within
2 um of a cell that the edit added or moved released (344 nets, against
6,074). The router's first pass took 16 min 34 s with 6 threads (this
run's: 14 min 56 s with 8) and left 2,776 markers (this run's: 6,495). The
probe was stopped in the second pass, so whether it routes clean, and in
how many passes, is not known. Each pass sweeps the whole block, whatever
the number of nets without wires, so the number of released nets does not
set the route's time; the flow keeps releasing every scan net.

