Slice with clock-leaf repeaters (slice-10)
==========================================

``make slice-final slice-views SLICE_WORK=build/flow_slice10`` (8 threads)
from 5df79c0's flow files: slice-09's settings with
``flow/scripts/clock_leaf_repeaters.tcl`` in the slice's ``clock_post.tcl``.
The run stopped with the session during its first detailed routing and was
taken up again from its tree stage (global and detailed routing ran again
whole). Whole sign-off run: ``signoff run signoff/tournus_slice.toml -D
slice_work=build/flow_slice10 --record --out build/signoff/slice-10 -j 6``.

The tree stage placed four repeaters, one for each far group of the gated
skid tree: 6 pins of ``skid_sid`` at 58.4, 107.2 um, 2 of ``skid_tag``,
10 of ``skid_sid`` and both ``skid_dir`` pins at 30.0, 75.8 um.

===========================================  ==========================  ==========================
item                                         slice-09                    slice-10
===========================================  ==========================  ==========================
cells (no fill, taps or decap)               27,725                      27,634
utilization (``make measure``)               54.41%                      54.38%
SLVT share of cells                          9.82%                       9.88%
router markers after each pass               5,031 / 618 / 369 / 1 / 0   7,716 / 922 / 533 / 12 / 0
detailed route                               1 h 56 min                  2 h 0 min
clock slew at TT                             70.7 ps (4 pins over 60)    42.9 ps
port skew at FF                              n/a                         24.2 ps
clock skew                                   n/a                         46.0 ps
sign-off setup at SS                         +25.4 ps                    +27.5 ps
sign-off hold at FF                          +3.0 ps                     +3.8 ps
IR drop (VDD, VSS)                           0.334%                      0.340%, 0.295%
power                                        31.78 mW                    31.77 mW
sign-off verdict                             FAIL: clocks                FAIL: the pending row only
===========================================  ==========================  ==========================

Every check passed. The verdict failed on ``pending/*`` alone: the row
``tournus_slice:clocks`` in ``signoff/pending`` no longer failed, and it was
removed in 796207c. The slice's record in ``runs/signoff.csv`` holds
slice-10's figures. Mutants passed with the six survivors of slice-09, which
``tb/README.rst`` lists.
