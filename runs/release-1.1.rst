Release run of version 1.1 (release-1.1)
========================================

The release run: ``make signoff`` of 66b0232
-------------------------------------------

``make signoff`` from a clean clone of 66b0232 under ``/work``, with
``build/`` linked to an empty folder (``/var/cache/tournus-rel11``), started
2026-12-25 08:41 UTC. ORFS ran with 8 threads, as ``flow/common/orfs.mk``
pins it, and the sign-off runs with ``-j 6`` (slice) and ``-j 10`` (top).
Beside it ran only short function checks of a working checkout (bench and
mutant draws of the 1.1 configurations, ``-j 2`` to ``-j 4``), and from
11:41 the ``--release`` runs below. Its log ends:

::

    make eco-signoff-top: top 0, own checks 0, hand-off 0 (0 is a pass)
    make signoff: slice 0, the rest 0 (0 is a pass)

==========================================  ===============================
stage                                       time (2026-12-25, UTC)
==========================================  ===============================
1.0 slice, synthesis to GDS and views       08:41 to 09:40 (59 min; detailed route 43 min)
1.0 top, synthesis to GDS and views         09:40 to 10:28 (48 min), beside the slice's ECO
1.1 slice ECO: synthesis, cones             09:40 to 09:42
1.1 slice ECO: edit, with its route         09:42 to 10:34 (route 3,078 s)
1.1 slice ECO: repair, with its route       10:37 to 11:24 (route 2,841 s)
1.1 slice: final report, GDS, views         11:24 to 11:30
1.1 slice: whole sign-off run (``-j 6``)    11:30 to 11:41, beside the top's ECO
1.1 top ECO: synthesis, cones, edit         11:30 to 11:48 (route 1,017 s)
1.1 top ECO: repair, final, GDS, views      11:48 to 12:12 (route 1,040 s)
1.1 top: whole sign-off run (``-j 10``)     12:12 to 12:32, beside the own checks
own checks: scan, X-propagation, activity   12:12 to 12:31
``make eco-measure``, ``make eco-handoff``  12:32 to 12:48
==========================================  ===============================

Both ECOs gave the figures of the working runs and of the first attempt:
the slice's router markers after each pass were 6,495 / 1,034 / 964 / 11 /
0 in the edit and 5,112 / 674 / 521 / 4 / 1 / 1 / 0 in the repair (240
cells added and 83 removed by the edit, 387 nets routed; 14 added and 26
nets routed by the repair); the top's were 3,429 / 391 / 202 / 0 and 2,871
/ 220 / 78 / 4 / 4 / 0 (402 added and 408 removed, 806 nets; 25 added and
45 nets by the repair, before which the estimate read setup +53.0 ps and
hold +25.4 ps at SS).

Sign-off
~~~~~~~~

- 1.1 slice, ``signoff run signoff/tournus_slice_eco.toml --record -j 6``
  in the release run (``build/signoff/tournus_slice_eco``): **SIGNOFF
  PASS**, 29 passed; not applicable antenna, rebuilt, levels, faults and
  record (``lock`` ran and passed). Its 17 figures equalled the rows that
  c958a0a had committed from the first attempt, so ``runs/signoff.csv`` did
  not change.
- 1.1 slice, ``signoff run signoff/tournus_slice_eco.toml --release -j 6``
  from a second clean clone of 66b0232 with the same build folder
  (``build/signoff/release-slice-1.1``), 11:41 to 11:54: **SIGNOFF PASS**,
  30 passed (``record`` among them, 19 of 19 items); not applicable
  antenna, rebuilt, levels and faults.
- 1.1 top, ``signoff run signoff/tournus_eco.toml --record -j 10`` in the
  release run (``build/signoff/tournus_eco``): **SIGNOFF PASS**, 30 passed;
  not applicable antenna, rebuilt, faults and record. ``levels`` read the
  slice's run as PASS, ``frozen`` found 0 changes in ports, pins, pin
  order, outline, placement and clock tree beyond the listed exceptions.
  Its figures went into ``runs/signoff.csv`` (299a434).
- 1.1 top, ``signoff run signoff/tournus_eco.toml --release -j 8`` from the
  second clone at 299a434 (``build/signoff/release-top-1.1``), 12:32 to
  12:56: **SIGNOFF PASS**, 31 passed (``record`` and ``lock`` among them); not applicable antenna,
  rebuilt and faults.

===============================  ===============  ===============  ===============  ===============
figure                           slice 1.0        slice 1.1        top 1.0          top 1.1
===============================  ===============  ===============  ===============  ===============
placed cells                     27,634           27,805           10,282           10,301
cells added / removed            n/a              254 / 83         n/a              427 / 408
nets rerouted                    n/a              4,608            n/a              2,343
setup SS / TT / FF (func)        +27.5 / +168.7   +26.9 / +169.1   +54.3 / +169.5   +53.5 / +167.9
                                 / +230.4 ps      / +230.6 ps      / +221.7 ps      / +220.3 ps
hold SS / TT / FF                +10.4 / +6.7     +10.5 / +7.0     +27.8 / +17.5    +25.8 / +16.8
                                 / +3.8 ps        / +4.0 ps        / +9.7 ps        / +8.8 ps
port skew                        24.2 ps          24.2 ps          40.2 ps          41.8 ps
clock slew at TT                 42.9 ps          43.3 ps          37.4 ps          37.6 ps
data slew, worst at SS           0.179 ns         0.164 ns         0.176 ns         0.171 ns
IR drop VDD / VSS                0.340 / 0.295%   0.340 / 0.295%   1.130 / 1.290%   1.131 / 1.292%
power on the workload            31.77 mW         31.80 mW         150.69 mW        150.82 mW
router, DRC violations           0, 0             0, 0             0, 0             0, 0
mutants, all / control           90 / 90%         90 / 90%         96.7 / 100%      96.7 / 100%
===============================  ===============  ===============  ===============  ===============

The 1.0 columns are the release run of 149b72b (``runs/release-1.0.rst``)
and, for setup and hold at each corner, the rebuilt 1.0 databases of
``runs/eco-1.1-slice.rst`` and ``runs/eco-1.1-top.rst``. Setup and hold at
every mode and corner are within the ECO's goal of at most 5 ps below 1.0
(the largest loss is under 3 ps: the top's setup in shift mode at FF,
+4,858 ps in 1.0 and +4,855.1 ps in 1.1; in ``func`` it is 2.0 ps, the
top's hold at SS), and ``goals`` passed at
both levels (worst setup and hold, die area, and at the top throughput and
latencies).

Own checks and hand-off
~~~~~~~~~~~~~~~~~~~~~~~

- ``make eco-scan-check`` (``build/scan-1.1``), 12:12 to 12:15: the
  slice's chain of 5,849 flops traced in the order of its
  ``scan_chain.tsv``, no flop off the chain, a walking one shifted through
  with 0 mismatches (``scan check PASS``); at the top, chains 0 to 3 of
  5,849 flops each and chain 4 of 1,485, each shifted through with 0
  mismatches (``scan check PASS``).
- ``make eco-xprop`` (``build/xprop-1.1``): ``XPROP PASS`` on the patched
  RTL and on the 1.1 final netlists, 23 control output bits, 1,312
  samples, none unknown.
- ``make eco-measure`` (``build/measure-1.1/summary.txt``): ``MEASURE
  PASS``, 34 figures pass and 15 are information only: flat setup +26.9 ps
  at SS, flat hold +5.0 ps at FF, +27.9 ps across the slice boundary;
  insertion of ``clk`` flops 421.2 ps (SS) and 294.7 ps (FF), of
  ``axil_clk`` flops 460.5 and 295.0 ps; flat ``clk`` skew 86.2 and 65.6
  ps; inside the slice 298.4 ps of insertion and 46.0 ps of skew at SS;
  slice utilization 54.48%; SLVT share 9.91% (slice), 9.42% (top), 9.87%
  (all); IR at 1.25 times VDD 1.305% and VSS 1.372% over both levels, with
  the SRAMs at the specification's figures (1.0: 1.303%, 1.370%). After
  the run, on the same build, the IR stage alone with the SRAMs' Liberty
  power added (``make measure-ir MEASURE_SRAM_LIBERTY=1`` with the 1.1
  settings of ``flow/eco/release.mk`` and ``MEASURE`` set to
  ``build/measure-1.1-lib``, which held copies of the feed-point lists
  ``sources_VDD.txt`` and ``sources_VSS.txt`` of ``build/measure-1.1``)
  read the slice at VDD 0.424% and VSS 0.368%
  and the top at VDD 1.402% and VSS 1.598%, so 1.826% and 1.966% over both
  levels (1.0: 1.824%, 1.964%).
- ``make eco-handoff`` (``build/handoff-1.1``): 38 files for the slice and
  56 for the top, each ``MANIFEST.txt`` opening with version 1.1.
- ``make eco-handoff-records``, run afterwards on the same build, wrote
  ``runs/release-1.1/`` (pin maps, timing excerpts and IR maps of both
  levels), and ``make eco-slice-picture`` wrote ``runs/eco-1.1-slice.png``
  (254 ECO cells).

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

After the first attempt
-----------------------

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

