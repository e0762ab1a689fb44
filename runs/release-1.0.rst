Release run of version 1.0 (release-1.0)
========================================

``make signoff`` from a clean clone of 149b72b (tag ``v1.0``), with
``build/`` linked to an empty folder, started 2026-12-24 03:16 UTC. It built
the slice from synthesis to GDS and its views, ran the slice's whole sign-off
(``signoff run signoff/tournus_slice.toml --record -j 6``) beside the top's
flow, then the top's whole sign-off (``--record -j 14``), ``make scan-check
xprop measure measure-activity`` and ``make handoff``. ORFS ran with 8
threads throughout, as ``flow/common/orfs.mk`` pins it. Its log's last line:

::

    make signoff: slice 0, top 0, own checks 0, hand-off 0 (0 is a pass)

Both sign-off runs wrote the same figures to ``runs/signoff.csv`` as the
committed ones, so the file is unchanged. After them, ``signoff run
--release`` ran on each level from a second clean clone of 149b72b, whose
build folder was the release run's (``--out build/signoff/release-slice -j
6`` and ``--out build/signoff/release-top -j 10``). In those runs ``lock``
ran and passed, which it could not from the release run's own checkout, and
``record`` compared the figures with ``runs/signoff.csv`` and passed.

Verdicts
--------

===============================  ===========================================================
run                              verdict
===============================  ===========================================================
slice, ``--record``              SIGNOFF PASS, 27 passed; not applicable: lock, frozen,
                                 antenna, rebuilt, levels, faults, record
top, ``--record``                SIGNOFF PASS, 28 passed; not applicable: lock, frozen,
                                 antenna, rebuilt, faults, record
slice, ``--release``             SIGNOFF PASS, 29 passed (lock and record among them);
                                 not applicable: frozen, antenna, rebuilt, levels, faults
top, ``--release``               SIGNOFF PASS, 30 passed (lock, levels and record among them);
                                 not applicable: frozen, antenna, rebuilt, faults
``make scan-check``              PASS: every chain of both final netlists shifted through with no mismatch
``make xprop``                   XPROP PASS on the RTL and on both final netlists
``make measure``                 MEASURE PASS: 34 pass, 15 information only
``make handoff``                 done: 38 files for the slice, 56 for the top, with their manifests
===============================  ===========================================================

``lock`` was not applicable in the ``--record`` runs because it found
nothing to compare against from their checkout; ``antenna`` because the kit has
no antenna rules; ``frozen``, ``rebuilt`` and ``faults`` because the
configuration lists nothing for them; ``levels`` at the slice because it holds
no hardened block. The top's ``levels`` read the slice's ``--release`` run of
the same GDS and RTL (``build/signoff/release-slice/report.json says PASS``).

Flow
----

The flow reproduced slice-10 and top-09 (``runs/slice-10-route.rst``,
``runs/top-09-route.rst``) figure for figure: the same router markers after
each pass, the same tree corrections, hold stage and ECO, and the same
sign-off figures. This machine ran detailed routing faster.

==========================================  ==========================  ==========================
stage                                       slice                       top
==========================================  ==========================  ==========================
synthesis to GDS                            03:16 to 04:21 (65 min)     04:24 to 05:12 (48 min)
detailed route                              46 min 54 s                 16 min 59 s
router markers after each pass              7,716 / 922 / 533 / 12 / 0  3,329 / 491 / 303 / 1 / 0
ECO (top): port moves, hold, slew buffers   n/a                         8, 58, 63
ECO detailed route markers                  n/a                         1,506 / 105 / 91 / 4 / 4 / 0
sign-off run                                04:24 to 04:36              05:13 to 05:34
==========================================  ==========================  ==========================

Sign-off figures
----------------

===============================  ==========================  ==========================  ==========
figure                           slice                       top                         limit
===============================  ==========================  ==========================  ==========
placed cells                     27,634                      10,282                      n/a
logic cells (no buffers)         21,042                      7,041                       n/a
utilization                      54.38%                      70.35%                      54% slice
setup, worst                     +27.5 ps (func, SS)         +54.3 ps (SS)               0
hold, worst                      +3.8 ps (FF)                +9.7 ps (FF)                0
port skew, ``clk``               24.2 ps (FF)                40.2 ps (SS)                50 ps
clock slew at TT                 42.9 ps                     37.4 ps                     60 ps
clock skew                       46.0 ps                     97.6 ps                     n/a
data slew, worst at SS           0.179 ns                    0.176 ns                    0.2 ns
IR drop, VDD                     0.340% (2.14 mV)            1.130% (7.12 mV)            0.5%, 1.9%
IR drop, VSS                     0.295% (1.86 mV)            1.290% (8.13 mV)            0.5%, 1.9%
power on the workload            31.77 mW                    150.69 mW                   n/a
router and DRC violations        0, 0                        0, 0                        0
mutants caught                   90% (27 of 30), control     96.7% (29 of 30), control   85%, 70%
                                 90%                         100%
line, branch coverage            99.5%, 99.3%                99.6%, 98.8%                90%
===============================  ==========================  ==========================  ==========

The top's power counts each slice copy at the slice run's 31.77 mW. The
gate-level ``bist`` run passed on each level's final netlist from three
random starts and from all ones (``gatesim``: ``final/test=bist``).

Own measurements (``make measure``)
-----------------------------------

=========================================  ==========================  ==========
figure                                     release run                 limit
=========================================  ==========================  ==========
flat setup, every mode, SS                 +27.5 ps                    0
flat hold, every mode, FF                  +4.8 ps                     0
flat boundary hold, FF                     +28.2 ps                    0
insertion, ``clk`` flops, SS / FF          421.2 / 294.7 ps            595 ps
insertion, ``axil_clk`` flops, SS / FF     457.2 / 292.9 ps            714 ps
insertion inside a slice, SS / FF          298.2 / 199.1 ps            350 ps
skew, ``clk``, flat, SS / FF               86.1 / 65.6 ps              100 ps
skew, ``axil_clk``, SS / FF                19.6 / 19.3 ps              100 ps
skew inside the slice, SS / FF             46.0 / 43.0 ps              100 ps
slice utilization                          54.38%                      50 to 56%
SLVT share of cells, slice / top / all     9.88% / 9.17% / 9.82%       32%
IR at 1.25 times, VDD / VSS, both levels   1.303% / 1.370%             3%
=========================================  ==========================  ==========

The IR figures at 1.25 times take the SRAMs at the specification's figures.
With their Liberty power added, as sign-off counts it, ``make measure-ir
MEASURE_SRAM_LIBERTY=1`` on the same build read VDD 1.824% and VSS 1.964%
over both levels, and at 1.0 times (``MEASURE_SCALE=1.0``) it read the top
at VDD 1.129%, VSS 1.287% and the slice at 0.340%, 0.295%, within 0.3% of
sign-off (``flow/measure/README.rst``).

Beside the release run, on the same build and checkout of 149b72b: ``make
scan-check-selftest`` (a broken link and a bypassed lockup latch, each
caught), ``make xprop-selftest`` (a short reset caught), ``make
measure-selftest`` (every broken input refused) and ``make model`` (both
protocol models pass, 1,241,544 and 2,295,956 states, and each of the eight
variants gives its counterexample) all ended with status 0. ``make
handoff-selftest`` (0c7d388) passed on the slice's sign-off run.

Records
-------

``make handoff-records RECORDS=runs/release-1.0`` wrote the pin maps
(``pins_tournus.rst``, ``pins_tournus_slice.rst``), the timing excerpts
(``timing_tournus.rst`` with the flat paths, ``timing_tournus_slice.rst``)
and the IR maps (``ir_tournus_VDD.png`` and so on) in ``runs/release-1.0/``
from this run's hand-off. ``make slice-picture top-picture`` drew
``runs/tournus_slice.png`` and ``runs/tournus.png`` from its final layouts.
