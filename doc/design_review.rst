Tournus-SPC design review
=========================

The plan was checked before any design work by working concrete cases through
it, and each row below is a fault that such a case showed. Rows R1 to R12 come
from the first review and R13 to R17 from a second review of the corrected
plan. The plan (Tournus-SPC design plan) has been corrected for every row.
Rows F1 to F11 come from the first full pass through layout and sign-off
(runs slice-06 and top-03), F12 from flat timing of slice-08 and top-04,
and F13 and F14 from the top's port skew (top-05 to top-08) and flat timing of
top-05; they are listed under Closure below. Rows E1 to E3 come from the
review of the version 1.1 change, E4 and E5 from its first ECO runs
(``runs/eco-1.1-slice.rst``), E6 from the top's ECO run of c1d5421
(``runs/eco-1.1-top.rst``) and E7 from the first release run of 1.1
(``runs/release-1.1.rst``); they are listed under Version 1.1.
Testbench runs are named by their ``+test=`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - row
     - case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - A fill overwrites the round-robin victim in the cycle in which a
       request hits it. With the hit vector registered, that request is
       checked against the new entry's domain, and a request of the filled
       stream misses again and makes a second entry.
     - high
     - P1 registers the selected domain, epoch and cause. A lookup in the
       fill's cycle also compares against the fill.
     - ``fill_race``, ``model/pipeline.m``
   * - R2
     - Writing one window corrupts the other window of its row, because the
       banks have no bit mask, and a read-modify-write would stall an accepted
       request past the latency limit.
     - high
     - Windows are written and read back a row at a time through a 128-bit
       staging register, in one bank access in a bubble made by ready.
     - ``windows``
   * - R3
     - A coherent write of the old epoch without coherent permission is never
       tracked, yet it held the acknowledgment until edge 8 while it passed
       through the pipeline.
     - high
     - The acknowledgment waits for coherent writes in P1 to P3, and in P4
       only for granted ones, with the grant read as P4 computes it.
     - ``invalidate``
   * - R4
     - Stream permissions kept in the context were checked on a miss but not
       on a hit, so two identical writes could get different verdicts.
     - medium
     - Stream permissions are dropped from the context.
     - ``model/messages.m``, ``random``
   * - R5
     - The rule for a request that meets an invalidation was ambiguous. A
       coherent write waiting in P0 behind a miss could take the old context
       after the acknowledgment had been sent.
     - high
     - A request takes its context at P1. Requests in P1 to P4 keep the old
       context, and those in P0, the skid buffer or the miss buffer take the
       new one.
     - ``model/messages.m``, ``model/pipeline.m``, ``invalidate``
   * - R6
     - Yosys's clockgate pass ties the gate's test enable low, so shift stops
       behind a closed gate. It also gates a flop whose reset overrides its
       enable on the enable alone, so a valid bit is never reset.
     - high
     - Clock gates are instantiated in the RTL through a wrapper, with the
       test enable from ``scan_en`` and the enable ORed with the synchronous
       reset. The pass is not used.
     - four-state simulation, scan shift simulation, ``core_reset``
   * - R7
     - ``rst_n`` stops the AXI4-Lite clock while AWREADY is 1. At the first
       edge after release the master counts a write as accepted that the
       register block, still in reset, loses. At power-up the bus outputs
       are unknown.
     - high
     - A core-domain flag, cleared by ``rst_n`` and set after the register
       block's reset cycles, gates the bus readies and valids and the
       register block's outputs into the core.
     - ``core_reset``, four-state simulation
   * - R8
     - A move of a stream with an uncorrectable context broadcast a wrong old
       epoch and ended with old-domain writes outstanding. A move through an
       invalid directory entry rewrote another stream's context.
     - medium
     - The sequencer applies the miss path's directory, range and ECC
       checks, and on a failure writes and broadcasts nothing and reports the
       error.
     - ``moves``
   * - R9
     - During BIST of a context store a miss returned a March word and cached
       a false cause, and a queued move wrote in the middle of the test.
     - medium
     - BIST starts only with the sequencer, the miss server and all slice
       pipelines idle, holds off requests, misses and moves, and ends with
       invalidate-all.
     - ``bist``
   * - R10
     - With P1 blocking on a miss, hits accepted behind the miss waited for
       the fill and took 12 cycles.
     - high
     - A four-entry miss buffer that hits pass, with the order kept within a
       stream and ready falling before the buffer could overflow.
     - ``fill_race``, ``workload``, ``model/pipeline.m``
   * - R11
     - With six register ranks, P0 to P5, a hit verdict was sampled at edge 6,
       at the limit with no reserve.
     - medium
     - The verdict registers are P4, so a hit is sampled at edge 5.
     - ``workload`` (hit latency)
   * - R12
     - A core sized from the synthesized netlist (84 x 210 um) reaches 58 to
       62% once scan, repair, hold buffers and the clock tree add 8 to 24% of
       cell area, and the placed cell count exceeds the synthesized one by
       thousands.
     - medium
     - The core is sized for the placed area (about 93 x 210 um, top about
       490 um wide), and cells are counted as placed.
     - floorplan check in CI, flow runs (utilization of the final layout)
   * - R13
     - Invalidate-all could be starved by continuous coherent-write traffic,
       or acknowledged before a write still holding its old context in P1
       had reached the tracker.
     - high
     - When invalidate-all registers, the tracker entries and the coherent
       writes in flight are marked, and the slice acknowledges once no
       marked write remains.
     - ``invalidate``, ``model/pipeline.m``
   * - R14
     - A replayed request that missed again (fill, then an invalidation of
       its stream, then the replay) lost its buffer entry and its place in
       the stream's order, so a request could be lost.
     - high
     - The entry keeps its place and counts as occupied until a replay hits.
       Replays go oldest first within a stream.
     - ``fill_race``, ``model/pipeline.m``
   * - R15
     - The top's IR run carried no slice current, so both levels could pass
       while the drop of the mesh over the slices is several times larger.
     - high
     - The top's IR run loads each slice's M7 supply pins with the current of
       that slice's power-virus run, and total power is checked to equal the
       sum of the levels.
     - the top's IR run (``signoff`` run top-03) and ``make measure``, which
       loads each slice copy with its own power at 1.25 times the virus
   * - R16
     - A core reset alone dropped an AXI4-Lite response and left the master
       waiting forever.
     - high
     - ``s_axil_aresetn`` is driven low while either reset is asserted and
       through the register block's reset cycles, and the master is reset
       by it.
     - ``core_reset``, ``axil_reset``
   * - R17
     - Creating or revoking a context had no defined path and left stale
       cache entries, and a direct table write between a move's read and its
       write-back could be lost.
     - high
     - Every table write goes through the sequencer (SET, WRITE_DIR),
       serialized with moves, and is followed by the invalidation it needs.
     - ``moves``
   * - R18
     - A miss read the directory, WRITE_DIR then cleared that entry and
       broadcast invalidate-all, and the miss's fill, read through the old
       entry, reached the slice after the invalidation (message model).
     - high
     - Misses and command accesses share one table pipeline in issue order,
       so the invalidate-all of a WRITE_DIR enters every slice's queue after
       every fill whose directory read came first. An assertion in
       ``tournus`` states it.
     - ``model/messages.m``, the assertion in every bench run
   * - R19
     - With combinational bus readies, a valid-to-ready path had under
       170 ps between the 900 ps input and output budgets at 2.0 ns, and the
       core-domain bus flag reached six bus outputs with 70 ps.
     - high
     - Every bus ready and valid comes from a register. The flag changes
       only at a ``clk`` edge with no ``axil_clk`` edge one cycle later,
       which three assertions in ``tournus_reset`` state, and the SDC gives
       its paths to the gated ports two core cycles.
     - top placement (runs top-01 and top-02), ``core_reset``,
       ``axil_reset``
   * - R20
     - Two streams that lead to one context index share the context, and a
       command's invalidation removes only the named stream's cache entries,
       so the other stream keeps a stale context.
     - medium
     - No change in the design: the interface forbids two streams on one
       index, since the directory gives each bus its own range.
     - none (a rule for software)
   * - R21
     - The lookup's compare against a fill in its own cycle never decides a
       verdict, because the request that sent the miss still waits in the
       miss buffer and every request of that stream joins it (pipeline
       model, the bypass removed gives the same states).
     - low
     - Kept as the fix of R1 specifies. Its logic is a few dozen cells, and
       a mutant in it may survive for want of a reachable case.
     - ``model/pipeline.m``

Closure
-------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - row
     - case
     - severity
     - fix, or reason for none
     - covered by
   * - F1
     - ``axil_rst_n`` was timed against ``clk``, although its synchronizer
       runs on ``axil_clk`` and the bus master drives it from
       ``s_axil_aclk``. Sign-off read -178.8 ps of hold at SS into
       ``u_reset.u_axil_sync.stage1`` (top-03).
     - high
     - The interface assigns the reset to the register bus, and the SDC
       times it as a bus input against ``axil_clk_out`` at its pin, with the
       bus budget, in every mode. No exception is set on it.
     - sign-off timing of the top in every mode (top-04)
   * - F2
     - The flow's two-corner sessions read a generated clock's latency
       wrongly, so the flow-mode SDC cut hold into ``axil_clk`` and
       ``axil_clk_out``, and no stage repaired those paths.
     - high
     - A hold stage after global routing loads one corner a session
       (``flow/scripts/corner_hold.tcl``, inside ``make top-route``), repairs hold
       at FF and at SS and times both corners again. The exception stays
       only in the two-corner sessions, where the SDC states why.
     - the stage's reports, sign-off timing of the top (top-04)
   * - F3
     - Scan chain 4 changed clock 86 times, and its hops from ``clk`` flops
       into ``axil_clk`` flops, clocked about 90 ps later, missed hold in
       shift mode.
     - high
     - The chain is ordered by clock, ``clk`` flops first, with one lockup
       latch (DLLx1, transparent while ``clk`` is low) where it passes to
       the bus-clock flops.
     - ``make scan-check`` (a clock change without a latch is a fault),
       ``make measure`` shift-mode flat hold
   * - F4
     - The top was built against the slice's clock-tree-stage views, whose
       insertion is 35 ps over the final views', which left -41.0 ps of
       flat hold across the slice boundary.
     - medium
     - The top is built against the views of the slice's final layout, and
       its tree is balanced to the spread of both levels' registers at the
       worse corner.
     - ``make measure`` boundary hold and flat skew (top-04)
   * - F5
     - The top's static drop at the slices was 2.75% on VSS against its
       1.9% share. Almost all of it built up along the slice's M7 supply
       pins, nine a rail at a 10.8 um pitch, between the solver's feed row
       and the M8 crossings.
     - high
     - The slice's M7 pins stand on a 2.7 um pitch, four times as dense.
     - ``runs/top-ir-split.rst``, sign-off IR of both levels
   * - F6
     - The own estimate at 1.25 times read less than sign-off at 1.0 times,
       since it replaced the SRAMs' Liberty power with the requirements'
       figures, read M8 and M9 at other resistances and fed smaller bumps.
     - medium
     - The estimate takes each instance's power from the sign-off runs,
       the bump sources and resistances that sign-off uses, and equals
       sign-off at 1.0 times within 0.2%. It is given with the SRAMs at the
       requirements' figures and with the Liberty power added.
     - ``make measure-ir``, ``flow/measure/README.rst``
   * - F7
     - Slew broke the 200 ps limit on 13 pins of the slice (two nets that
       placement buffered with low-drive buffers) and on 34 pins of the top
       (spine nets and long flop outputs) once routed.
     - medium
     - Repair aims 20% under the limit (SLEW_MARGIN), and the ECO stage on
       the routed database repairs what is left.
     - sign-off electrical checks of both levels
   * - F8
     - Detailed routing of the slice took 3 h 5 min, with 11,131 markers
       after the first pass, because global routing filled M2 and M3 and
       left M5 and M6 nearly empty.
     - medium
     - The slice's placement density is lowered to 0.45, and global
       routing keeps 60%, 50% and 30% of M2, M3 and M4 in reserve.
     - runs slice-07 and slice-08
   * - F9
     - The layout pictures showed only the power straps.
     - low
     - ``flow/scripts/floorplan_picture.tcl`` draws macros, standard cells,
       channels and pins from the final database.
     - ``runs/tournus.png``, ``runs/tournus_slice.png``
   * - F10
     - The interface gave no service order for the miss server, so the
       round-robin pointer could not be checked against the specification.
     - low
     - The interface states the order and the bound: a miss is started no
       later than the fourth start after it begins to wait.
     - ``fill_race``, ``random``, ``workload``
   * - F11
     - ``make signoff`` had never run whole from a clean checkout.
     - medium
     - It ran whole from a clean checkout of 149b72b as the release run of
       version 1.0: SIGNOFF PASS at both levels, and the project's own
       checks and the hand-off views passed.
     - ``runs/release-1.0.rst``
   * - F12
     - The slice's timing views read hold at the slice's inputs up to 21 ps
       better than flat timing: ``write_timing_model`` counted the SDC's
       driving cell of each input into its arcs, which the top then added
       again with its own driver, and it leaves out ``set_timing_derate``.
       The top read ``rp3_req_sid[1]`` at +6.1 ps where flat timing read
       -12.1 ps at FF (slice-08, top-04).
     - high
     - The views are written with an input transition in place of the
       drivers, and the top's SDC gives the slices' clock pins 15 ps more
       uncertainty for the 5% derate that the views leave out. The top then
       reads -15.4 ps there and repairs it.
     - ``make measure`` boundary hold (flat), sign-off timing of the top
   * - F13
     - The tree builder placed the top's branch buffers on a regular tree
       over a register band that is dense in the west. One port register
       hung 98 um from its leaf, the east spine ports hung two wire
       repeaters deep, and 13 leaves took 0.212 ns of slew from a branch
       130 um away. Port skew read 50.96 ps (top-05) and 64.5 ps (top-06).
     - high
     - ``flow/top/clock_fix.tcl`` moves far branch buffers and far
       registers and re-taps late subtrees after the tree, and
       ``flow/scripts/port_clock_eco.tcl`` moves the port registers still
       over 25 ps from the port mean to a nearer leaf in the ECO.
     - ``runs/top-08-clock.rst``, ``runs/top-09-route.rst`` (sign-off port
       skew 40.2 ps at SS)
   * - F14
     - Flat timing kept only the slice's part of every net that crosses
       into a slice (0.4 fF of 10.6 fF at ``input267/Y``), so data into the
       slices arrived early and flat hold read -4.0 ps where the levels
       passed.
     - medium
     - ``flow/measure/stitch_spef.py`` joins both parts of each such net
       into one network, read last in each flat session.
     - ``make measure`` flat and boundary hold, ``make measure-selftest``

Version 1.1
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - row
     - case
     - severity
     - fix, or reason for none
     - covered by
   * - E1
     - The 1.0 register block forwards slice registers w 0 to 5 only, so a
       write to 0x1018 + 0x100 N gets SLVERR and clears nothing, and the
       count could never be read. The 1.0 interface said OKAY there.
     - high
     - The decode widens to w 0 to 6, register 7 stays unmapped, the
       testbench's unmapped lists drop 0x1018 + 0x100 N, and the interface
       states the 1.0 erratum.
     - ``fault_count``, ``windows``, ``moves``
   * - E2
     - A clock gate for the count is a new tree cell. It breaks the frozen
       clock tree, drives 16 clock pins past the slew limit and adds hold
       buffers on the new scan hops.
     - medium
     - No gate. The 16 registers take an enable at D and hang on an
       existing leaf of the slice's ungated tree.
     - ECO sign-off of the slice (frozen, clocks, electrical, slack)
   * - E3
     - A clear that races a verdict was defined at an edge inside the
       slice, which the ports cannot see, so a check at the ports would
       need an unspecified spine delay.
     - medium
     - The clear and read rules are stated at the ports, with the verdicts
       between the taking edge and the response left free.
     - ``fault_count`` (a faulted verdict every cycle across a clear and
       reads)
   * - E4
     - Gate-level runs start from a random state, in which a port can show
       a faulted verdict in the first edges of reset. The bench counted it,
       while ``rst_n`` clears the count, so ``FAULT_COUNT`` read one below
       the bench's exact bound in gate-level runs only (first 1.1 runs of
       both levels).
     - low (bench)
     - The bench counts a faulted verdict for ``FAULT_COUNT`` only at an
       edge with ``rst_n`` high, the reset rule of the interface.
     - ``gatesim`` of both 1.1 levels, ``fault_count`` and ``workload``
       from random and all-ones starts
   * - E5
     - Routing only the changed nets, with every other wire held as
       special wiring, left the new wires too close to held ones under the
       corner-spacing and end-of-line rules of M2 to M5 and one M5 short;
       releasing the nets that the markers named moved the misses to new
       neighbours.
     - high (layout)
     - The ECO is routed in place, as the 1.0 closure ECO: incremental
       global routing of the changed nets, and detailed routing from every
       wire of the database. The router rewrites wires of other nets near
       its work, which ``nets_rerouted`` counts; the nets on scan flops' SE
       and SI pins are routed afresh, since with their 1.0 wires the router
       stopped on such pins (DRT-1231).
     - ECO sign-off of both levels (routing, drc, lvs, frozen, goals)
   * - E6
     - The ECO's repair ran ``repair_design`` without the flow's slew and
       capacitance margins, so nets that met 200 ps on the repair's
       estimate ended over it once routed: seven pins of the top 1.8 to
       3.1 ps over at SS in the whole sign-off run of c1d5421.
     - medium
     - The repair calls the flow's ``repair_design_helper`` with
       ``SLEW_MARGIN`` 20, as the 1.0 flow does (f637085).
     - ``electrical`` of both 1.1 levels in the release run of 66b0232
       (worst data slew at SS 0.164 ns at the slice, 0.171 ns at the top;
       ``runs/release-1.1.rst``)
   * - E7
     - The patched top was synthesized with the common RTL files of the
       patched copy and of the 1.0 tree, so slang stopped on every common
       module defined twice. The working checkout's netlist came from
       before the ECO flow was committed, so only the first release run of
       1.1 met it.
     - high (flow)
     - ``TOP_RTL`` takes the patched top files alone, and the recipe first
       checks that the patch leaves ``rtl/common`` unchanged (8d923fe).
     - the top's ECO synthesis in the release run of 66b0232, which
       went on to SIGNOFF PASS (``runs/release-1.1.rst``)
