Tournus-SPC integration notes
=============================

Tournus-SPC is delivered as the hardened top ``tournus``, whose GDS holds its
four copies of the root-port slice ``tournus_slice`` (``u_slice0`` to
``u_slice3``, west to east), and as the slice on its own. The I/O hub places
the top twice, once for each half of its root ports. Its ports, registers and
ordering rules are specified in Tournus-SPC interface, and the floorplan and
clocking in Tournus-SPC design plan.

Unless the section Version 1.1 says otherwise, every figure below comes from
the release run of version 1.0, ``make signoff`` from a clean checkout of
149b72b (``runs/release-1.0.rst``): the whole sign-off run of the slice (``slice``), that of the top (``top``), and
``make measure`` on the two final layouts (``measure``). Results that rest on
the SRAM models are estimates (see SRAM models and estimates).

Both levels of 1.0 are signed off: each gave SIGNOFF PASS in its whole
sign-off run of the release run and again in ``signoff run --release``, and
the project's own checks passed on the same layouts. Both levels of 1.1 are
signed off in the same way (below). ``signoff/pending`` was empty at both
releases and is empty now.

Version 1.1
-----------

Version 1.1 is the 1.0 layout with one functional ECO (Tournus-SPC
interface, sections on the slice registers and the 1.0 erratum):

- slice register 6 at ``0x1018 + 0x100 N`` is ``FAULT_COUNT``: bits 15:0
  count the verdicts of root port N with a cause other than 0, saturating
  at 0xFFFF, and bits 31:16 read zero. A write of any value clears it with
  OKAY. ``rst_n`` clears it; ``axil_rst_n``, BIST and ``CONTROL`` bit 1 leave
  it alone. Register 7 (``0x101C + 0x100 N``) stays unmapped (SLVERR).
- ``ID`` reads 0x5350_4302.
- Ports, pins, outlines, latency and throughput are those of 1.0.
- The 16 count registers of each slice are scan flops on its chain, so the
  slice's chain and chains 0 to 3 of the top have 5,849 flops (1.0: 5,833);
  chain 4 keeps its 1,485 flops and its lockup latch.

Version 1.1 is the current release, tag ``v1.1`` on 66b0232, and both of
its levels are signed off: in the release run of 1.1 (``make signoff`` from
a clean checkout of 66b0232, ``runs/release-1.1.rst``) the 1.1 slice and
the 1.1 top each gave SIGNOFF PASS in their whole sign-off runs
(``build/signoff/tournus_slice_eco``, ``build/signoff/tournus_eco``) and
again in ``signoff run --release``, and ``make eco-scan-check``, ``make
eco-xprop`` and ``make eco-measure`` passed on the 1.1 layouts. The views
of 1.1 are those of ``make eco-handoff`` (``build/handoff-1.1``), with
version 1.1 on the first line of each ``MANIFEST.txt``. The figures that
the ECO changed, 1.0 (release run of 149b72b) against 1.1 (release run of
66b0232):

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - 1.0
     - 1.1
   * - slice: setup, worst (SS)
     - +27.5 ps
     - +26.9 ps
   * - slice: hold, worst (FF)
     - +3.8 ps
     - +4.0 ps
   * - slice: placed cells, registers
     - 27,634, 5,833
     - 27,805, 5,849
   * - slice: cells added / removed, nets rerouted by the ECO
     - n/a
     - 254 / 83, 4,608
   * - slice: utilization
     - 54.38%
     - 54.48%
   * - slice: IR drop at the power virus, VDD / VSS
     - 0.340% / 0.295%
     - 0.340% / 0.295%
   * - slice: power on the workload
     - 31.77 mW
     - 31.80 mW
   * - slice: port skew (FF), clock slew (TT)
     - 24.2 ps, 42.9 ps
     - 24.2 ps, 43.3 ps
   * - top: setup, worst (SS)
     - +54.3 ps
     - +53.5 ps
   * - top: hold, worst (FF)
     - +9.7 ps
     - +8.8 ps
   * - top: placed cells
     - 10,282
     - 10,301
   * - top: cells added / removed, nets rerouted by the ECO
     - n/a
     - 427 / 408, 2,343
   * - top: IR drop at the power virus, VDD / VSS
     - 1.130% / 1.290%
     - 1.131% / 1.292%
   * - top: power on the workload, the slices' views included
     - 150.69 mW
     - 150.82 mW
   * - top: port skew, clock slew (TT)
     - 40.2 ps, 37.4 ps
     - 41.8 ps, 37.6 ps
   * - flat: setup (SS), hold (FF), boundary hold (FF)
     - +27.5, +4.8, +28.2 ps
     - +26.9, +5.0, +27.9 ps
   * - flat: insertion of ``clk`` flops SS / FF
     - 421.2 / 294.7 ps
     - 421.2 / 294.7 ps
   * - flat: skew of ``clk`` SS / FF
     - 86.1 / 65.6 ps
     - 86.2 / 65.6 ps
   * - IR at 1.25 times over both levels, VDD / VSS (estimate)
     - 1.303% / 1.370%
     - 1.305% / 1.372%
   * - the same with the SRAMs' Liberty power added (estimate)
     - 1.824% / 1.964%
     - 1.826% / 1.966%

The sections below give the figures of the 1.0 release run. The ECO kept
the outline, pins, budgets and supplies; where it changed a figure, the
table above gives the 1.1 one, and the 1.1 sign-off runs and
``build/measure-1.1`` give every other figure of 1.1.

Views
-----

``make handoff`` gathers the views of both levels into
``build/handoff/tournus`` and ``build/handoff/tournus_slice``. It reads the
final layouts and views of the flow, the whole sign-off run of each level
(``HANDOFF_SLICE_RUN``, ``HANDOFF_TOP_RUN``) and the flat timing and
activity of ``make measure``, and it stops on an input that is missing or
that belongs to another layout. Each folder has a ``MANIFEST.txt`` that gives
the version on its first line (``HANDOFF_VERSION``, 1.0 for ``make handoff``)
and lists every file with its size and the run or file it came from.
``make eco-handoff`` gathers the same views of version 1.1 into
``build/handoff-1.1`` from the ECO's layouts and views, the sign-off runs of
``signoff/tournus_slice_eco.toml`` and ``signoff/tournus_eco.toml``, and
``make eco-measure``. Corners are SS (0.63 V, 100 C), TT (0.70 V, 25 C) and
FF (0.77 V, 0 C) of the ASAP7 PDK, and modes are ``func``, ``shift`` and
``capture``.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - file (DESIGN is ``tournus`` or ``tournus_slice``)
     - contents
   * - ``DESIGN.gds``
     - final layout, the top's with the slice's layout merged in
   * - ``DESIGN.lef``
     - abstract with signal pins, supply pins and obstructions
   * - ``DESIGN_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing models, each written in a session that loaded that corner
       alone. The top's do not time the register bus. Every register behind
       it is clocked by ``axil_clk``, which is generated inside the block,
       and the model writer writes no arc for such a register, so the bus
       inputs, ``axil_rst_n``, the read data and responses, ``s_axil_aclk``
       and ``scan_out[4]`` (chain 4 ends in the register block) have none.
       ``s_axil_aresetn`` and the five bus readies and valids carry only the
       arcs of the ``clk`` flag that gates them. The bus is timed from the
       netlist, SPEF and SDC files.
   * - ``DESIGN.v``
     - final netlist, without supplies
   * - ``DESIGN.pg.v``
     - netlist with ``VDD`` and ``VSS`` for LVS, every instance including fill,
       taps and decaps
   * - ``DESIGN_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - parasitics of the final layout, the same extraction in all three
       because the PDK has one set of extraction rules
   * - ``DESIGN.func.sdc``, ``.shift.sdc``, ``.capture.sdc``
     - constraints of each mode as written by the timer, with the port
       budgets resolved against the final clock tree at SS
   * - ``DESIGN.virus.saif``
     - activity of the power-virus window of the ``workload`` run on the final
       netlists (scope ``dut`` for the top, ``u_slice0`` for the slice), with
       the window named in a comment at its head
   * - ``ir/VDD.voltage.csv``, ``ir/VSS.voltage.csv``
     - static IR solution of the sign-off run, one row per instance pin
   * - ``ir/VDD.png``, ``ir/VSS.png``
     - the same as maps, coloured from no drop (blue) to the level's limit (red)
   * - ``ir/VDD.report.txt``, ``ir/VSS.report.txt``
     - the solver's summary of power and of the worst and average drop
   * - ``timing/MODE/CORNER/setup.rpt``, ``hold.rpt``
     - the five worst paths of each mode and corner, from sign-off
   * - ``timing/flat/MODE_CORNER.txt`` and its folder (top only)
     - flat timing across both levels at SS and FF, with the worst paths and
       the worst paths through the slice pins

``make handoff-records RECORDS=runs/release-1.0`` writes the short records
of a finished hand-off that the repository keeps: the pin maps of both
abstracts (``flow/handoff/pin_map.py``), a timing excerpt of each sign-off
run with the worst path of every mode, check and corner, the top's with the
flat paths (``flow/handoff/timing_excerpt.py``), and the IR maps.
``make handoff-selftest`` feeds both scripts a broken input, which each must
refuse.

The SDC files are self-contained. The project's constraints
(``constraints/tournus.sdc``, ``constraints/tournus_slice.sdc``) take the mode
from ``SIGNOFF_MODE`` and need the sign-off tool's helper for the mean clock
arrival, which the written files do not.

Outline and pins
----------------

The top is 500.5 x 250 um and the slice 97.794 x 200.88 um, the outlines of
the RTL freeze. The slices stand at y = 3.984 um, with their west edges at
x = 78.720, 186.528, 294.336 and 402.096 um, about 10 um apart, in orientation
N (unrotated). The west column (x below 76.6 um) holds the context stores, the directory and the
register block. The pin maps below are generated from the hand-off abstracts
of the release run by ``make handoff-records`` (``flow/handoff/pin_map.py``):
each row is a group of pins on one edge and layer, with the span of their
centres along that edge, and the supply pins follow with their width and
pitch. Within each group the pins run in name order.

Top pins are 0.024 x 0.288 um on M5 (north and south) or 0.288 x 0.024 um on
M4 (west). The ``rpN_`` pins stand straight under the ``rp_`` pins of slice
N, and the ``fabN_`` and ``scan_in[N]``/``scan_out[N]`` pins over slice N.

Top pins (release run):

.. include:: ../runs/release-1.0/pins_tournus.rst

Slice pins (release run), 0.024 x 0.192 um on M5:

.. include:: ../runs/release-1.0/pins_tournus_slice.rst

The slice uses M1 to M6 for signals, and M7 only for its supply pins. The top
uses M1 to M7 for signals and has no signal wire on M8 or M9, which carry its
supply mesh.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - clock
     - source
     - use
   * - ``clk``
     - port ``clk``
     - core, 1.0 ns, and 10 ns in ``shift``
   * - ``axil_clk``
     - divider's clock gate
     - register block, 2.0 ns with a 0.5 ns high phase, rising with every
       second edge of ``clk``. In ``shift`` the gate's test enable passes
       ``clk`` itself.
   * - ``axil_clk_out``
     - port ``s_axil_aclk``
     - ``axil_clk`` forwarded to the AXI4-Lite master

Clock uncertainty is 30 ps for setup and 8 ps for hold on every clock, and
the derates are 5% early and late, 10% on the SRAM macros. In the top, the
slices' clock pins get 15 ps more of each, because the slice's timing view
leaves out the 5% derate inside the slice (design review F12). The bus
master must be clocked by ``s_axil_aclk``, and every AXI4-Lite budget counts
from that pin. In the release run the pin switches 0.41 ns after the ``clk`` edge
that it follows at SS and 0.29 ns after it at FF (``top``, ``func``, the
sign-off timing reports).

The other budgets count from the clock arrival at one reference register of
the level, the one nearest the mean arrival over its own registers, which the
written SDC names with ``-reference_pin``. An outside register that is clocked
earlier or later than that reference gains or loses the difference. The
root-port controllers and the fabric interface are balanced to the same
figures as this block. Their registers that face these ports must be clocked
from the same root at the reference arrival within the skew limit, and no
later than the insertion limits.

.. list-table::
   :header-rows: 1
   :widths: 40 14 28 18

   * - figure
     - limit
     - measured
     - run
   * - insertion, ``clk`` port to any ``clk`` flop, both levels
     - 595 ps
     - 421.2 ps SS, 294.7 ps FF
     - ``measure``
   * - insertion, ``clk`` port to any ``axil_clk`` flop
     - 714 ps
     - 457.2 ps SS, 292.9 ps FF
     - ``measure``
   * - insertion, slice ``clk`` pin to the slice's flops
     - 350 ps
     - 298.2 ps SS, 199.1 ps FF
     - ``measure``
   * - skew over all ``clk`` flops, both levels
     - 100 ps
     - 86.1 ps SS, 65.6 ps FF
     - ``measure``
   * - skew over the ``axil_clk`` flops
     - 100 ps
     - 19.6 ps SS, 19.3 ps FF
     - ``measure``
   * - skew inside each level
     - 100 ps
     - slice 46.0 ps SS, 43.0 ps FF; top 63.7 ps SS over its ``clk`` flops (sign-off's clock skew figure of the top, 97.6 ps, is not judged against a limit)
     - ``measure``, ``top``
   * - port registers about their mean arrival (port skew)
     - 50 ps
     - slice 20.3 ps SS, 22.4 ps TT, 24.2 ps FF; top ``clk`` 40.2 ps SS, 32.8 ps TT, 29.2 ps FF, ``axil_clk`` 9.5 ps SS (limit 100 ps there)
     - ``slice``, ``top``
   * - clock slew at the flops, TT
     - 60 ps
     - slice 42.9 ps, top 37.4 ps
     - ``slice``, ``top``
   * - mean arrival at the top's registers, ``clk``
     - none
     - 376.4 ps SS, 300.8 ps TT, 260.4 ps FF
     - ``top``
   * - mean arrival at the top's registers, ``axil_clk``
     - none
     - 446.8 ps SS, 340.2 ps TT, 282.9 ps FF
     - ``top``
   * - mean arrival at the slice's registers, from its ``clk`` pin
     - none
     - 278.0 ps SS, 210.5 ps TT, 175.0 ps FF
     - ``slice``
   * - SRAM clock pins, from the ``clk`` port
     - none
     - 343.6 to 437.1 ps SS, 229.4 to 300.4 ps FF; inside a slice, from its ``clk`` pin, 249.9 to 260.3 ps SS
     - ``measure``

In the flat timing the slices' flops reach their clock 367.5 to 421.2 ps
after the ``clk`` port, the top's own ``clk`` flops 335.1 to 398.8 ps and its
``axil_clk`` flops 437.6 to 457.2 ps (SS, midway between early and late;
``measure``, ``timing_flat_func_SS.txt``). The top was built against the slice's final views and GDS, whose
clock-to-output arcs were written in a session a corner, from an SDC without
input drivers (design review F4 and F12). The top's tree after
``flow/top/clock_fix.tcl`` and the ports' clock ECO
(``flow/scripts/port_clock_eco.tcl``) is described in design review F13.

Port budgets
------------

A budget is the outside's share of the cycle. An input budget is the delay
from the outside register's clock to the pin, and an output budget is the
delay from the pin to the outside register's clock, setup included. The
minimum delay is 0 ps on every port, so the outside must hold each input for
at least the hold requirement after its own clock edge. In ``shift`` every
port gets 40% of the 10 ns period. In ``capture`` the top's ports get 20% of
their clock's period, while the slice keeps its functional budgets on the
root-port and spine pins.

.. list-table:: Top budgets, ps (``constraints/tournus.sdc``)
   :header-rows: 1
   :widths: 36 12 12 12 12 16

   * - ports
     - clock
     - ``func``
     - ``capture``
     - ``shift``
     - load
   * - ``rpN_req_*`` in, ``rpN_req_ready`` and ``rpN_vdt_*`` out
     - ``clk``
     - 400, 450
     - 200
     - 4000
     - 4 fF
   * - ``fabN_cpl_*`` in, ``fabN_cpl_ready`` out
     - ``clk``
     - 550, 550
     - 200
     - 4000
     - 8 fF
   * - ``s_axil_*`` and ``axil_rst_n`` in, ``s_axil_*`` and ``s_axil_aresetn`` out
     - ``axil_clk_out``
     - 900, 900
     - 400
     - 4000
     - 6 fF
   * - ``rst_n``, ``scan_en``, ``scan_in`` in, ``scan_out`` out
     - ``clk``
     - 400
     - 200
     - 4000
     - 4 fF

Every input is driven by a ``BUFx4_ASAP7_75t_R`` in the constraints. The
paths from the core-domain flag ``u_reset.register_block_ready`` to
``s_axil_aresetn`` and the bus readies and valids have two core cycles
(multicycle 2), because the flag changes only at a ``clk`` edge that no
``axil_clk`` edge follows one cycle later. ``axil_rst_n`` is driven by the bus
master from ``s_axil_aclk`` and is timed as a bus input against that clock,
with the bus budget in every mode. The path from ``rst_n`` through logic to
``rpN_req_ready``, ``rpN_vdt_valid`` and ``fabN_cpl_ready`` is bounded to
0.5 ns from pin to port in ``func``, with the input and output budgets
counted (``constraints/tournus_eco.sdc``). It has no hold check, because the
fall of ``rst_n`` relates to no edge of ``clk``.

.. list-table:: Slice budgets, ps (``constraints/tournus_slice.sdc``)
   :header-rows: 1
   :widths: 40 12 12 12 24

   * - pins
     - ``func``
     - ``capture``
     - ``shift``
     - basis
   * - ``rp_*`` in, out
     - 450, 500
     - 450, 500
     - 4000
     - the top's 400 and 450 ps plus about 40 ps for the port buffer and the
       band under the slice, rounded up
   * - ``spine_*`` in, out
     - 600, 600
     - 600, 600
     - 4000
     - the top's clock-to-output and up to 460 um of repeated wire
   * - ``rst_n``, ``scan_en``, ``scan_in`` in, ``scan_out`` out
     - 400
     - 200
     - 4000
     - 40% or 20% of the period

The slice is driven and loaded as the top (``BUFx4_ASAP7_75t_R``, 4 fF). Its
budgets assume the top's spine registers and root-port buffers, so the slice
is meant to be used inside ``tournus`` only.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - port
     - dir
     - action
   * - ``rst_n``
     - in
     - core reset, active low. Assertion acts at once on ``rpN_req_ready``,
       ``rpN_vdt_valid`` and ``fabN_cpl_ready``, which fall within 0.5 ns of
       the pin, and reaches the rest of the core through a two-flop
       synchronizer on ``clk``, as the release does (1.2; release 1.1 takes
       those outputs to 0 through the synchronizer alone, up to five edges
       after the fall). Resets the slices, caches, trackers, miss server,
       sequencer and queue, counters and the divider, which stops
       ``s_axil_aclk``. The register block follows for
       four ``axil_clk`` cycles after the release.
   * - ``axil_rst_n``
     - in
     - register-bus reset, active low, driven from ``s_axil_aclk``. Release is
       synchronized on ``axil_clk``. Its assertion passes the synchronizer
       too: the bus outputs are 0 at the third rising edge of ``s_axil_aclk``
       after it falls, and a transaction taken at the first two edges may be
       performed or not and gets no response. Resets only the register block
       and the bus state.
   * - ``s_axil_aresetn``
     - out
     - reset for the bus master, low while either reset is held and through
       the register block's reset cycles, rising with ``s_axil_aclk``.

Memory contents survive both resets. After power-up the tables and banks hold
unknown values, so the bring-up order is:

#. Hold ``rst_n`` low for at least four ``clk`` cycles with ``clk`` running.
   The bus outputs are undefined before that. ``axil_rst_n`` may be low as
   well.
#. Release ``rst_n``. ``rpN_req_ready`` and ``fabN_cpl_ready`` rise at the
   earliest in the second cycle after the release, and a request or
   completion offered in the first cycle with ready high is accepted.
#. Wait for ``s_axil_aresetn`` to rise, which resets the bus master. A
   transaction offered in the next cycle of ``s_axil_aclk`` is accepted.
#. Run BIST (below). It leaves every table and bank zero, which reads as not
   valid, so no stream has a context until one is written.
#. Write the directory, the contexts and the window rows through the
   register block, then let traffic in.

``axil_rst_n`` alone keeps the tables, caches, queue, running command,
counters and BIST state. It clears ``CMD_ARG``, ``CMD_DATA``, ``ERR_INJECT``, a
pending bus response and a slice register access not yet sent. The bus
outputs are also 0 within four ``clk`` cycles after ``rst_n`` falls.

Supplies and IR drop
--------------------

Both levels have one supply pair, ``VDD`` and ``VSS``, at 0.63 V at SS. The
slice's supply pins are its M7 straps, which run the whole height of the
core (y = 1.071 to 199.809 um), 0.544 um wide, 35 a rail on a 2.7 um pitch
(``flow/slice/pdn.tcl``; the pin map above). The top joins them from its M8
mesh and takes no other connection into a slice. The slice's M7 carries
nothing but these pins.

The top's supply pins are its M9 straps, 1.6 um wide on a 10 um pitch for each
net (``VDD`` at x = 7.5 + 10k um, ``VSS`` 5 um east), over the whole height.
M8 carries the same mesh across. The bumps are 16 um pads on a 50 um pitch,
``VDD`` centred at (12.5 + 50i, 12.5 + 50j) um and ``VSS`` 25 um further in x
and y, so every pad covers two M9 straps of its net. In the outline of
500.5 x 250 um that is 50 bumps of each net, which
``signoff/tournus.sources.toml`` lists as three feed points on each strap
under a pad.

The static drop of the two levels adds, so the limit of 3% at 1.25 times the
power virus is divided between them: 0.5% for the slice and 1.9% for the top
at the virus, since drop is linear in current and leakage does not scale with
activity, so 2.4% at the virus bounds 3% at 1.25 times.

.. list-table::
   :header-rows: 1
   :widths: 26 18 26 30

   * - level, rail
     - limit
     - measured
     - run
   * - slice, ``VDD``, at the virus
     - 0.5%
     - 0.340% (2.14 mV)
     - ``slice``
   * - slice, ``VSS``, at the virus
     - 0.5%
     - 0.295% (1.86 mV)
     - ``slice``
   * - top, ``VDD``, at the virus
     - 1.9%
     - 1.130% (7.12 mV at ``u_slice3``)
     - ``top``
   * - top, ``VSS``, at the virus
     - 1.9%
     - 1.290% (8.13 mV at ``u_slice2``)
     - ``top``
   * - both levels at 1.25 times, each rail
     - 3%
     - VDD 1.303%, VSS 1.370% (SRAMs at the
       specification's figures); VDD 1.824%, VSS 1.964% (their Liberty
       power added)
     - ``measure``

The worst points of the top are at the M7 pins of ``u_slice3`` (VDD) and
``u_slice2`` (VSS). The top draws 150.69 mW in its run, 127.07 mW of it in
the four slice copies at the slice run's 31.77 mW each. The estimate at 1.25
times takes each instance's power from the two sign-off runs, scales internal
and switching power by 1.25, and feeds the top at sign-off's bump points
(``flow/measure/README.rst``). With the SRAMs counted as sign-off counts
them and at 1.0 times (``make measure-ir MEASURE_SRAM_LIBERTY=1
MEASURE_SCALE=1.0``), it reads VDD 1.129% and VSS 1.287% at the top and
0.340% and 0.295% at the slice, within 0.3% of sign-off's figures. The IR maps of the hand-off come from each level's sign-off run,
and the top's run counts each slice copy at the slice run's power, so its map
shows the drop at the slices too. The maps of the release run are in
``runs/release-1.0/`` (``ir_tournus_VDD.png`` and the like), coloured from no
drop (blue) to the level's limit (red).

Scan and test
-------------

Both levels have full scan with ASAP7 ``SDFH`` flops. The only test port is
``scan_en``. At 1 it shifts every chain and opens the test enable of every
clock gate, including the divider's gate, so that ``axil_clk`` is ``clk``
while shifting. The shift simulation of ``make scan-check`` holds ``rst_n`` and
``axil_rst_n`` inactive (1), and the tester should do the same. Shift runs at
up to 100 MHz. In ``capture`` ``scan_en`` is 0 and the clocks are those of
``func``.

.. list-table::
   :header-rows: 1
   :widths: 12 22 16 50

   * - chain
     - ports
     - flops
     - order
   * - 0 to 3
     - ``scan_in[N]`` to ``scan_out[N]``
     - 5,833 each
     - through slice N, as the slice's own chain
   * - 4
     - ``scan_in[4]`` to ``scan_out[4]``
     - 1,485 (1,313 ``clk``, 172 ``axil_clk``)
     - the top's own flops, ``clk`` flops first, then one lockup latch, then
       the ``axil_clk`` flops
   * - slice
     - ``scan_in`` to ``scan_out``
     - 5,833
     - every flop of the slice

Every chain output repeats its input bit, since the stitch ends a chain of
odd length in an inverter. The two synchronizer first stages
(``u_reset.u_core_sync.stage1``, ``u_reset.u_axil_sync.stage1``) are not on a
chain. Chain 4 passes from its last ``clk`` flop to its first ``axil_clk``
flop through one lockup latch, ``scan_lockup_latch_0`` (``DLLx1``, clocked
with that last ``clk`` flop, transparent while its clock is low), so it
changes clock once (design review F3). ``make scan-check`` shifts a pattern
through all five chains of the final netlists and faults any clock change
without a latch.

BIST
----

Each of the 19 SRAMs has its own March C- engine. A write of 1 to ``CONTROL``
bit 0 requests BIST. The request holds every root port (ready low), new
misses and the command queue. BIST starts once the sequencer, the miss server
and every slice pipeline are idle, and a running command is allowed to end
first. The longest engine, on the 2048-word context stores, takes about
20,500 ``clk`` cycles. Completion is read from ``STATUS``.

.. list-table::
   :header-rows: 1
   :widths: 20 16 64

   * - register
     - bits
     - meaning
   * - ``STATUS``
     - 8, 9, 10
     - BIST running, done, passed
   * - ``BIST_PASS``
     - 0 to 15
     - bank k of slice N at bit 4N + k
   * - ``BIST_PASS``
     - 16, 17, 18
     - directory, context store 0, context store 1

When every engine has finished, the pass bits are set, every table and bank is
zero, and an invalidate-all empties every context cache. BIST ends, and
traffic resumes, when that invalidate-all is acknowledged, which waits for the
completions of coherent writes granted before the request. A BIST request while
BIST is requested or running is ignored. A command queued meanwhile waits and
runs after BIST, and a slice register access waits until BIST has ended.

SRAM models and estimates
-------------------------

The SRAMs are the PDK's fakeram models, which have one typical timing view
and no characterized power. The following rest on them and are estimates:

* Timing through every SRAM at every corner, derated by 10% instead of 5%.
  This covers the slice's window read (P3), the top's table reads and the
  SRAM clock-pin figures above.
* Power and static IR drop. Each macro draws the requirements' figure,
  3.5 mW per 256x128 bank, 5 mW per 2048x39 store and 1.2 mW per 256x32
  directory. Sign-off adds this to the model's own Liberty power, so the
  slice's four banks draw 25.8 mW (6.46 mW each) in the release run, about 3 mW a bank
  more than the requirements' figure.
* The gate-level BIST runs. They show the engines, wrappers and netlists
  working against the behavioural models of ``tb/macros``, not the memories.

Open items
----------

No sign-off item is open. What remains is listed here with its figure.

.. list-table::
   :header-rows: 1
   :widths: 26 46 28

   * - item
     - figure
     - run
   * - cell count against the specification's estimate
     - slice 27,634 (about 25,000), top 10,282 (about 14,000), chip 120,818
       (about 114,000), with ``CACHE_ENTRIES`` at 48
     - ``slice``, ``top``
   * - SRAM timing and power
     - typical-only models with a 10% derate; power at the
       specification's figures, with the models' Liberty power added in
       sign-off (25.8 mW for a slice's four banks)
     - ``slice``, ``top``
   * - IR drop at 1.25 times
     - an estimate, VDD 1.824% and VSS 1.964% with the SRAMs counted as
       sign-off counts them, 1.303% and 1.370% at the specification's SRAM
       figures
     - ``measure``

The timing models and SDC files carry the release figures as they are.
