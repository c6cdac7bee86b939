Closure round
=============

This round started from the first full pass (runs/signoff.rst, the flow at commit
4dcae83) and ended in one ``make signoff`` from a clean clone with an empty build
folder, at commit 5711d38 (its later commits change the ECO stage and documents, and that stage ran from them) (build folder ``runB``). Each class of violation below
was traced to its cause in that run's reports and fixed in the flow, except where
the table says otherwise.

Causes and fixes
----------------

**Setup.** The worst path of the first pass ran from ``u_core.u_coef_bank_0.expect_compare``
to ``u_core.u_hyst_weights.bist_fail``, across the die. Flat synthesis had merged the
equal registers of the 14 BIST collars (they all register the same broadcast op), so one
``expect_compare`` and one set of ``macro_bist_addr`` flops served every macro::

    setup/func/slow_1p08V_125C  -1.4991 ns, u_core.u_coef_bank_0.expect_compare$_DFF_PN0_/Q
        to u_core.u_hyst_weights.bist_fail$_DFFE_PN0P_/D; 218 of 11813 endpoints miss

``flow/synth.tcl`` now keeps the memory wrappers as modules of their own until the
netlist is mapped and flattens them after that, so every collar keeps its own registers
(34,317 cells against 33,868). The RTL is unchanged. The worst setup paths of the
closing run are SRAM read paths into the lanes instead; see the table.

**Clock tree.** The tree builder had put each unit's clock gate at its first level with a
deep subtree below it, so lane 0's gated registers were clocked 1.2 ns after the
command channel's. The tree is now built from the floorplan (specification, section Clock
tree): a ``buf_16`` trunk from the ``clk`` pad to the sinks' centre, the builder's H-tree
below it, the seven clock gates cloned into 657 clones of at most five registers within
60 um, a sibling leaf buffer for each SRAM, fanout splits on the small trees, and delay
stages on early branches up to the 95th percentile of sink arrival. On the placed tree of
the closing run the ``clk_core`` sinks span 2.76 to 3.17 ns (slow corner, flow derates),
against 2.03 to 3.20 ns before the balancing.

**Hold.** With the tree balanced, hold is repaired twice: on the placed tree, one session
for each mode and corner, and again on the routed database with extracted parasitics.
Before the routed repair the worst hold was -0.28 ns (func, slow) and -0.16 ns (func,
fast), every other mode met; the sessions added 19 and 117 hold buffers and left every
mode and corner at +0.05 ns or better on the extracted wires.

**SRAM pins.** A planned tree carries the BIST op bus from the controller to the 14
collars, and buffers at the macro edges take the data outputs over 40 fF and the inputs
over 0.45 ns, after placement and again at global route (``flow/sram_pins.tcl``).

**Antennas.** The routed antenna check of the database before the ECO named the nets
over the ratio, and the ECO put a diode beside each named pin before routing again.

**Power grid.** The pad links are drawn as straps of at most 25 um, 5 um apart, so no
TopMetal shape needs a slit (Slt.c), and the TopMetal1 and TopMetal2 straps are 12 and
24 um wide, because the MBIST drop lay mostly in the top-metal mesh.

**Scan wire.** The chains are reordered after detailed placement (nearest-neighbour
start, 2-opt within each band, rebalanced to one flop), and the scan enable is a planned
tree of 902 buffers from the ``rx_valid`` pad in place of 982 repair buffers.

**The ECO stage.** The routed database could not be routed incrementally with this
OpenROAD: the router stopped on its own off-grid access wires at the SRAM and pad pins
(DRT-1010), and with those nets cleared it sat over half an hour in its pin query without
routing. The resizer's cell swaps crashed on the routed database in the global router's
callback (``GlobalRouter::addDirtyNet``), so no setup repair runs after routing. The
ECO stage therefore clears every signal wire after the hold sessions and routes the
whole design again on the repaired placement, which doubles the routing time.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - class
     - first pass (4dcae83)
     - closing run (runB)
   * - setup, func slow
     - -1.50 ns, 218 endpoints
     - -1.21 ns, 332 endpoints (paths into and out of SRAMs)
   * - hold, worst of all modes
     - -0.98 ns slow, -0.43 ns fast, about 100 endpoints a mode
     - -0.07 ns slow, -0.23 ns fast, 1 to 24 endpoints
   * - clock insertion / skew (own script, slow, extracted)
     - 4.04 ns / 2.03 ns
     - 3.36 ns / 1.17 ns
   * - clock slew at typical
     - 467 ps, 194 pins
     - 489 ps, 203 pins
   * - port skew, scan modes
     - 1.64 ns against 1.2
     - passes
   * - SRAM pin slew / load
     - 1.38 ns, 74 pins / 95 fF, 94 pins
     - slew passes / 110.9 fF, 5 pins
   * - clock-root fanout
     - 16 on rx_clk and tck
     - passes
   * - antennas
     - 33 nets
     - 25 nets
   * - MBIST IR (own script, VDD)
     - 2.00%
     - 1.41%
   * - scan-shift IR (own script, VDD)
     - 1.22%
     - 0.90%
   * - DRC
     - 8 Slt.c.TM2
     - 2 TM2.b
   * - scan wire share
     - 6.41%
     - 5.70%
   * - hold buffers
     - 2.23% of cell area
     - 2.34%

What failed or went unchecked
-----------------------------

The sign-off verdict of the closing run is SIGNOFF FAIL. Besides the misses above, the
grid check found 824 supply pins of late cells (SRAM pin and hold buffers) on no supply net,
so the IR check could not run; the rebuilt check compared the views of the first pass,
because the views of this database were committed only after the run; the die came out
2,610 um wide against the 2,600 um goal; and no runs/signoff.csv was recorded, since the
record run was stopped for lack of time. Power (34.9 mW before) was not compared. Pass:
design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings,
placement, macros, routing, power, lvs, corners, parasitics, sdc, constrained, exceptions,
and the own checks for the four-state reset, the shift simulation, chain balance,
hold-buffer area, IR in scan shift and MBIST and the floorplan.

Round three
===========

The third round ran from the closing run above (``runB``) to a second ``make signoff`` on
a clean clone with an empty build folder, at commit 5318f3c, 14 threads, build folder
``runC``. It started at 15:43 and the flow reached sign-off at 17:49. Each change below
answers a line of the ``runB`` reports.

Causes and fixes
----------------

**Supplies of late cells.** ``global_connect`` passes over instances marked dont_touch, and
the SRAM pin buffers and the hold buffers carry that mark, so their 824 supply pins stayed
on no net and the IR check could not run. ``flow/supplies.tcl`` lifts the mark around the
connection and stops the stage on any supply pin left open. With the connection rules
cleared it stops on all 824 pins. In ``runC`` the grid and IR checks pass.

**Die.** The floorplan sized the die from the synthesized area, which the collars' own
registers had raised, and the die came out at 2,610 um. The die is now held at 2,600 um,
and 55 um between core and pads (60 before) leaves room for the 54% core:
``core (um) 1848.00 x 1848.42``, ``die (um) 2600 x 2600``, ``starting utilization (%) 54.0``.

**TM2.b.** Two VDD link straps ended 0.42 um short of a TopMetal2 stripe of the same net::

    TM2.b  edge-pair: (355.185,1479.16;365.14,1479.16)|(367.095,1479.58;357.14,1479.58)

A link strap that comes within 5 um of a stripe of its own net without overlapping it is
now cut back to 5 um from it. A probe of the grid finds the two gaps in the ``runB``
database and none in the new one.

**Clock buffers far from their loads.** The builder puts each buffer at its H-tree point
and moves it off a macro to the nearest row, which left last-level buffers up to 800 um and
leaf buffers up to 350 um from what they drive (``clknet_leaf_216_clk_p2c_regs`` drove the
register file 290 um away). Each builder buffer more than 40 um from the centre of its
loads now moves there before legalizing. On the ``runB`` placement that took the worst slow
clock slew at a register from 825 ps to 222 ps. In ``runC`` the clock slew at typical is
302 ps on 26 pins, against 489 ps on 203.

**Setup after the reroute.** The ECO's full reroute had cost 0.64 ns of setup in ``runB``,
and no repair followed it. The resizer works after the ECO's own global routing, so setup
is repaired there, with buffer removal off so that the hold buffers stay::

    worst slack max -2.44      (ECO global route, before the repair)
    worst slack max -0.19      (after it)

**Antennas and hold.** The ECO's antenna repair keeps a 40% margin (20% before), and the
hold sessions on the routed database a 0.12 ns margin (0.05 before).

What the run showed
-------------------

Setup and hold came out worse than in ``runB``, and the hold report gives the cause::

    clkbuf_6_51__f_clk_p2c_regs/X (sg13g2_buf_8)   709.5 fF   2.8242
    sram_clock_leaf_10/X (sg13g2_buf_8)             1.1810    4.0052
    u_core.u_hyst_state_1.u_macro/B_CLK                        4.0066
    ...                                                       -0.5594   slack (VIOLATED)

The ECO's setup session takes the balance stages ahead of the SRAM leaves out (7 in this
run) after the routed parasitics were extracted, so the hold sessions read a SPEF in which
the merged clock nets lack the removed wires (``STA-1650 ... net clock_balance_net10398 not
found``). They saw the SRAM clocks early and repaired to +0.12 ns, and after the reroute the
SRAM leaves sit behind the full wire of their parent net, up to 1.2 ns late at the slow
corner. That gives the hold misses into SRAM inputs (-0.56 ns at ``hyst_state_1`` B_ADDR)
and the setup misses out of the SRAM outputs into the lanes (-1.05 ns). The next round must
leave the SRAM clock nets alone after extraction, or extract again before the hold sessions.
The leaf buffers that moved to their loads also made some last-level nets longer (this one
spans 720 um of the core), which the balancing then evened out only for the registers.

The SRAM outputs over 64 fF rose from 5 to 10 pins, because the ECO reroute is not followed
by another pass of ``flow/sram_pins.tcl`` (tried in the ECO session, it stopped on a
dont_touch output buffer, RSZ-3017). The antenna count rose from 25 to 32 nets, so the
margin at global routing does not reach the nets that detailed routing breaks.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - class
     - round two (runB)
     - round three (runC)
   * - setup, func slow
     - -1.21 ns, 332 endpoints
     - -1.05 ns, 420 endpoints (SRAM outputs into the lanes)
   * - hold, worst
     - -0.07 ns slow, -0.23 ns fast
     - -0.56 ns slow, -0.47 ns fast (SRAM inputs), -0.39 ns in the scan modes
   * - clock slew at typical
     - 489 ps, 203 pins
     - 302 ps, 26 pins
   * - SRAM pins
     - 5 outputs over 64 fF
     - 10 outputs over 64 fF (worst 126.4 fF), 2 inputs over their slew limit
   * - antennas
     - 25 nets
     - 32 nets
   * - supply pins on no net
     - 824, IR not run
     - none, grid and IR pass
   * - die
     - 2,610 um
     - 2,600 um

Release run of round three
--------------------------

The sign-off report of ``runC`` was lost with its machine before its DRC and own checks
had been read. The same flow ran again as the release run ``runD`` (commit 93704d5, the
flow of 5318f3c with ``runC``'s views, 14 threads), and it rebuilt ``runC``'s netlists,
SPEF, LEF, Liberty, SDC and chain order bit for bit, so the figures above stand for both.
Its remaining items: DRC found one TM1.b marker (TopMetal1 space 1.64 um) at
(2210.65, 365.72), and the own clock script read 3.779 ns of insertion and 1.253 ns of
skew (runs/release_1.0.rst).

Round four
==========

The fourth round ran from ``runD`` to a ``make signoff`` on a clean clone at commit
a04f84a, 8 threads, build folder ``runE``, from 18:49 to 21:18 on 2026-12-23.

Causes and fixes
----------------

**SRAM clocks.** The balancing at the tree now gives the SRAM leaves no stages of their own,
in place of the ECO's removal of those stages after extraction. The tree report shows
the difference (7 stages fewer, the SRAM sinks the earliest at placement)::

    clock balance: target 3.053 ns, 238 stages added      (242 in runD)
    clock balance: target 3.053 ns, 194 stages added      (197 in runD)
    core clock sinks: 4915 from 2.682 to 3.410 ns

The hold sessions, the routing and the extraction then all see the same clock nets.

**Antennas.** After the ECO's detailed routing, the routed check drives a diode repair on
the routed wires and an incremental route, twice at most::

    antenna nets after detailed routing, round 1: 30
    [INFO GRT-0015] Inserted 56 diodes.
    antenna nets after detailed routing, round 2: 0

What the run showed
-------------------

Hold fell from -0.56 to -0.19 ns, with 1 to 12 endpoints left: the BIST address and
enable pins of the ``coef_bank_5`` and ``hyst_state_1`` macros, and at the fast corner two
shift paths between BIST address registers of the ``hyst_state_1`` collar (-0.11 ns); the antenna check and the SRAM input slew limits pass; insertion passes
(3.453 ns). Setup got worse, -1.31 ns against -1.05, in two groups (endpoints at the slow
corner, func, from the sign-off timing table):

.. list-table::
   :header-rows: 1

   * - from, to
     - endpoints
     - worst (ns)
   * - ``u_frame_sequencer`` to the hysteresis clock-gate clones
     - 163
     - -1.310
   * - ``u_coef_bank_2`` SRAM to lane 0
     - 81
     - -1.244
   * - other SRAM outputs to lanes and collars
     - 190
     - -0.382 or better

The first group is the enable of the hysteresis inverter's clock gate, cloned to its
leaf clusters: it leaves ``clearing`` at 3.35 ns and crosses a fanout tree of weak
buffers (a ``nand2_2`` into 272 fF takes 1.21 ns) to gates that are clocked at 2.50 ns,
since each gate stands at the top of its own subtree. The second group has its cause in
the clock path of the SRAM::

    clkbuf_6_22__f_clk_p2c_regs/X (sg13g2_buf_8)   8 loads   781 fF   0.552   3.013
    sram_clock_leaf_2/X (sg13g2_buf_8)                                0.711   3.725
    u_core.u_coef_bank_2.u_macro/A_CLK                                        3.725

against 2.722 ns at the capturing lane register. The loads of that net in the database
include ``clkload23``, a dummy load of the tree builder, at (1719, 1969) um, 800 um from its
driver at (922, 1701). The buffer moves of round three carry each builder buffer to the
centre of its loads but leave the dummy loads at the old H-tree points, so several level-6
nets gained such a wire (``clkload46`` 700 um, ``clkload15`` 500 um from their drivers),
and one of them also needed an antenna diode. The same net drives the register
``u_rx_buffer.expect_issue`` directly, which is the pin of the clock slew miss
(281 ps at typical).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - class
     - round three (runD)
     - round four (runE)
   * - setup, func slow
     - -1.05 ns, 420 endpoints, -85.0 ns in all
     - -1.31 ns, 434 endpoints, -145.6 ns in all
   * - hold, worst
     - -0.56 ns slow, -0.47 ns fast, 62 to 127 endpoints
     - -0.19 ns slow, -0.13 ns fast, 1 to 12 endpoints
   * - clock slew at typical
     - 302 ps, 26 pins
     - 281 ps, 35 pins
   * - clock insertion / skew (own script)
     - 3.779 / 1.253 ns
     - 3.453 / 0.923 ns
   * - SRAM pins
     - 10 outputs over 64 fF (126.4 fF), 2 inputs over their slew limit
     - 10 outputs over 64 fF (122.7 fF)
   * - antennas
     - 32 nets
     - none
   * - DRC
     - 1 TM1.b
     - 1 TM1.b
   * - scan share of wire
     - 5.91%
     - 5.83%
   * - hold buffers
     - 3.43% of cell area
     - 3.66%

Round five
==========

The fifth round ran from ``runE`` to a ``make signoff`` on a clean clone at commit
694d974, 8 threads, build folder ``runH``, from 00:35 to 02:50 on 2026-12-24. A first run
of this flow (``runG``, 6 threads) stopped at global routing on RSZ-3006 and was resumed
after the fix below; it and a second run of the round-four flow (``runF``) were lost with
their machine before their sign-off reports were read, so neither is counted here.

Causes and fixes
----------------

**Dummy loads.** The tree step now puts each of the builder's dummy loads (``clkload*``)
back beside its driver after the buffer moves, which had left them at the old H-tree
points (``clkload23`` 800 um from its driver in ``runE``)::

    dummy loads moved beside their drivers: 270

**TopMetal1 link straps.** The VSS link straps on TopMetal1 keep off the grid stripes of
their own net, as the TopMetal2 ones already did, which removes the TM1.b marker at
(2210.65, 365.72).

**Global routing repair.** ``repair_design`` at global routing stopped on a net into a
dont_touch SRAM pin buffer (RSZ-3006, in ``runG``); the mark is lifted around that repair,
as in the hold sessions.

**GDS.** The stream-out writes no time stamps, so that one database always gives the same
file.

What the run showed
-------------------

Setup improved from -1.31 to -0.96 ns and from 434 to 262 endpoints (TNS -145.6 to
-42.8 ns). The clock-gate enables of the hysteresis inverter, the first group of
``runE``, are down from -1.31 to -0.38 ns (39 endpoints from ``clearing``). What is left (endpoints
at the slow corner, func, from a timing run on the sign-off database and parasitics,
which gave the same worst slack, TNS and endpoint count as sign-off):

.. list-table::
   :header-rows: 1

   * - from
     - endpoints
     - worst (ns)
   * - ``u_coef_bank_2`` SRAM to lane 0 and its read register
     - 74
     - -0.958
   * - ``u_coef_bank_3`` SRAM to the lanes and its read register
     - 79
     - -0.380
   * - ``u_register_file.command_addr`` to ``overrun_count``
     - 5
     - -0.748
   * - hysteresis ``weight_data``, ``play_state``, ``scaled_x`` to the partial sums
     - 23
     - -0.723
   * - ``u_frame_sequencer.clearing`` to the creep compensator and clock-gate enables
     - 39
     - -0.376
   * - other SRAM outputs, command channel, BIST controller, lanes
     - 42
     - -0.295 or better

The SRAM read paths still have their cause in the clock: ``coef_bank_2`` is clocked at
3.519 ns and the lane 0 register that takes its data at 2.620 ns::

    clkbuf_6_22__f_clk_p2c_regs/X (sg13g2_buf_8)    0.563   2.999
    sram_clock_leaf_2/X (sg13g2_buf_8)              0.520   3.519
    u_core.g_lane[0].u_lane.access_half[11]$_DFF_PN0_/CLK        2.620 (next edge 10.953)

The tree was balanced on the placement estimate, which put that leaf's parent at
2.685 ns; global routing put it at 3.057 ns, and the wire to the SRAM leaf (315 um, round
the macro) from 0.05 to 0.17 ns (a timing run on ``runH``'s global routing database, once
with the placement estimate and once with the routed one). Hold is down to one endpoint
at the fast corner (-0.030 ns, ``play_state[1][5]`` into the scan input of
``u_hyst_state_0.check_access``); DRC and antennas are clean.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - class
     - round four (runE)
     - round five (runH)
   * - setup, func slow
     - -1.31 ns, 434 endpoints, -145.6 ns in all
     - -0.96 ns, 262 endpoints, -42.8 ns in all
   * - hold, worst
     - -0.19 ns slow, -0.13 ns fast, 1 to 12 endpoints
     - passes at slow (+0.139) and typical (+0.079); -0.030 ns fast, 1 endpoint
   * - clock slew at typical
     - 281 ps, 35 pins
     - 254 ps, 25 pins
   * - clock insertion / skew (own script)
     - 3.453 / 0.923 ns
     - 3.299 / 0.830 ns
   * - SRAM pins
     - 10 outputs over 64 fF (122.7 fF)
     - 13 outputs over 64 fF (117.5 fF), one BIST enable input at 1.009 ns of slew
   * - antennas
     - none
     - none
   * - DRC
     - 1 TM1.b
     - clean
   * - scan share of wire
     - 5.83%
     - 5.80%
   * - hold buffers
     - 3.66% of cell area
     - 2.92%
   * - power at the workload (typical, estimate)
     - 37.13 mW
     - 35.45 mW

The rebuilt check failed in ``runH`` on the Liberty views and the chain order, which the
flow change moved; the views of ``runH`` are the ones committed now (commit 53f28c4).

Round six
=========

The sixth round changes the clock tree step only (commit 13d3c6e). It was measured first
on ``runH``'s placement (build folder ``runU``: the stages through scan ordering taken from
``runH``, the tree and global routing at 4 threads, routing, ECO and sign-off at 6 threads,
01:00 to 03:37 on 2026-12-24), then by a ``make signoff`` on a clean clone of commit
13d3c6e (``runJ``, 6 threads, 02:54 to 05:49). ``runJ`` built every hand-off view, GDS,
netlists and SPEF included, with the sha256 of ``runU``'s, so the figures below stand for
both. Its verdict was ``SIGNOFF FAIL bobbinet (not signed off): 25 passed; failed:
rebuilt; open: slack, clocks, electrical``; the rebuilt check compared its views with the
committed ones of release 1.0 (round five), which round six changes. ``runJ``'s views
were then committed (commit 8d1aa3d), and a clean ``make signoff`` of that commit
(``runK``, 8 threads, 05:59 to 08:23) rebuilt them bit for bit with the verdict
``SIGNOFF OPEN``: that is release 1.1 (runs/release_1.1.rst).

Causes and fixes
----------------

**Balancing on the routes.** Round five balanced the tree on the placement estimate, which
put the level-6 outputs of the tree at 2.69 to 2.79 ns where global routing put them at
2.92 to 3.34 ns, depending on how far and round which macros each branch runs. The tree
step now routes the placed design globally, balances on that estimate and routes each
pass's changes again::

    core clock sinks, routed estimate: 4915 from 2.562 to 4.270 ns
    clock balance: target 3.621 ns, 355 stages added
    core clock sinks, routed estimate: 4915 from 3.095 to 4.231 ns
    clock balance: target 3.621 ns, 242 stages added
    core clock sinks, routed estimate: 4915 from 3.024 to 4.065 ns

**SRAM leaves by arrival.** Each SRAM leaf then moves to the tree net, within 700 um and
under the fanout limit, that brings its macro's clock pins nearest the 10th percentile of
the core sinks, never ahead of the earliest; a move that comes out later is taken back.
Six of fourteen leaves moved::

    sram_clock_leaf_2: 3.651 ns on clknet_6_22__leaf_clk_p2c_regs, estimate 3.457, 3.010 ns on clknet_3_3_0_clk_p2c, moved

At global routing, setup went from -0.62 to -0.22 ns (TNS -10.3 to -2.4 ns) and hold from
-0.49 to -0.30 ns against ``runH``.

What the run showed
-------------------

The SRAM read paths of ``coef_bank_2`` and ``coef_bank_3`` no longer miss, and the SRAM
data outputs over 64 fF fell from 13 to 2. What is left of setup (``runU``, endpoints at the
slow corner, func, from a timing run on the sign-off database and parasitics, which gave
the sign-off worst slack and TNS):

.. list-table::
   :header-rows: 1

   * - from
     - endpoints
     - worst (ns)
   * - ``u_frame_sequencer.clearing`` to the hysteresis clock-gate enables
     - 64
     - -0.666
   * - ``u_mbist_controller.busy``
     - 20
     - -0.274
   * - SRAM outputs of ``coef_bank_0``, ``1``, ``3``, ``4``, ``6`` and ``hyst_weights``
     - 48
     - -0.295
   * - hysteresis ``weight_data``, ``group_threshold``, ``play_state``
     - 18
     - -0.346
   * - command channel and register file
     - 8
     - -0.286

The first group is the round-four path again: ``clearing`` is clocked at 3.40 ns and the
clone ``u_cell_clone_12`` at 2.47 ns, and the enable crosses a chain of undersized
buffers (a ``buf_2`` into 217 fF takes 0.74 ns, a ``buf_4`` into 343 fF 0.76 ns). The ECO
repairs setup on its own global routing, which read -0.13 ns after the repair where
extraction reads -0.67 ns, so those buffers were not sized up. The own skew figure rose
(0.830 to 0.990 ns): the routed estimate over-reads the long branches, so the balancing
delays the rest of the tree more than the extracted wires need.

A weakness found by reading the step: the search for an SRAM leaf's new parent accepts
the output net of another SRAM leaf (``sram_clock_leaf_10`` tried ``sram_clock_leaf_net_5``
and took it back); such a move would put two leaf stages ahead of a macro.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - class
     - round five (runH)
     - round six (runU and runJ)
   * - setup, func slow
     - -0.96 ns, 262 endpoints, -42.8 ns in all
     - -0.67 ns, 158 endpoints, -21.4 ns in all
   * - hold, worst
     - -0.030 ns fast, 1 endpoint
     - -0.019 ns fast, 1 endpoint (``hyst_state_1`` ``A_ADDR[4]``)
   * - clock slew at typical
     - 254 ps, 25 pins
     - 221 ps, 38 pins
   * - clock insertion / skew (own script)
     - 3.299 / 0.830 ns
     - 3.346 / 0.990 ns
   * - SRAM pins
     - 13 outputs over 64 fF (117.5 fF), one BIST enable at 1.009 ns
     - 2 outputs over 64 fF (90.5 fF), one BIST enable at 0.884 ns
   * - antennas, DRC
     - none, clean
     - none, clean
   * - scan share of wire
     - 5.80%
     - 5.94%
   * - hold buffers
     - 2.92% of cell area
     - 2.62%
   * - power at the workload (typical, estimate)
     - 35.45 mW
     - 36.25 mW

Round seven
===========

The seventh round changed the flow in commits b3fe09b to 4d0168e and cfcd097, and was
run once: ``make signoff`` on a clean clone of cfcd097 with 6 threads (build folder
``runL``, on 2026-12-24). That machine was replaced before the run's reports were copied
out, so the figures below are the ones read off the run when it ended, and no report line
of it can be quoted.

Causes and fixes
----------------

**Wire capacitance by corner.** On ``runJ``'s closing database the extracted load at the
slow corner stood at 1.15 times the flow's global-route estimate (median of the 5,227 nets
over 50 fF), and setup read -0.33 ns on the estimate against -0.67 ns extracted. Every
session now scales the platform's wire capacitance by 1.12 at the slow corner and 0.88 at
the fast one, as sign-off extracts them (``flow/wire_rc.tcl``).

**Enable trees for the clock-gate clones.** Round six's worst path, ``clearing`` to the
hysteresis clones' ``GATE`` pins, crossed the fanout repair's chains of undersized buffers.
Each clone group's enable is now a planned tree (``flow/gate_enables.tcl``). At placement
on round six's netlist the worst enable path went from +1.05 to +2.38 ns.

**Clock slew.** Clones of five registers within 60 um drove 35 to 40 fF and 151 to 168 ps
of clock slew at typical in ``runJ``, so a clone now takes at most four registers within
45 um, and an SRAM leaf hangs only where its parent's load stays within 20 fF for each unit
of drive (a ``buf_8`` into 317 fF gave lane 2's registers 221 ps).

**Setup and SRAM pins after the ECO.** A setup repair and SRAM pin pass on extracted
parasitics were added at the end of the ECO, and taken out again in cfcd097, since
``repair_timing`` stops on SPEF parasitics (EST-0104, inconsistent parasitics state).

What the run showed
-------------------

The verdict was ``SIGNOFF FAIL bobbinet (not signed off): 23 passed; failed: routing,
drc, rebuilt; open: slack, clocks, electrical``. The rebuilt check failed as expected,
since round seven's views are not committed.

Routing and DRC failed on 19,677 minimum-area markers (16,494 on Metal2, 2,502 on Metal3,
681 on Metal4), although the router's last pass in the ECO had ended with none. The ECO
session extracted its own routed wires to report the slack that sign-off would read, and
then wrote the database. A test on ``runJ``'s ECO database showed the cause: ``write_def``
before ``extract_parasitics`` wrote 75,335 ``RECT`` entries, and after it 238, so the
extraction drops the router's patch shapes in memory. Since commit db6ca92 no session that
writes a routed database extracts: ``final.tcl`` writes its database before it extracts,
and the hand-off SPEF is extracted in a session of its own.

Setup improved to -0.469 ns (func, slow, 121 endpoints, -19.76 ns in all), and the
clock-gate enables no longer lead. The worst group was ``coef_bank_5``'s read data into
the lanes (69 endpoints), with the macro clocked at 3.666 ns and the lane 3 registers at
2.87 ns. Hold got worse: -0.209 ns at slow, -0.170 ns at typical and -0.138 ns at fast,
5 to 18 endpoints in every mode. The worst path runs from lane 3's ``access_half`` to its
``coef_word``. The launch clock reached ``access_half`` at 3.09 ns through ``wire10913``,
and the capture clock reached ``coef_word`` at 3.97 to 3.99 ns through ``wire10912``, two
``clock_balance`` stages and a leaf. Both ``wire*`` buffers are ``buf_16`` that the tree
builder's long-wire repair put beside their drivers, and they fed leaves up to 900 um
away over star nets, so the tree was balanced on global-route estimates of long nets that
the final routing then changed. The ECO's own hold session had read -0.138 ns there before
its repair and +0.12 ns after it, on the detailed routing that the ECO then cleared and
routed again.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - class
     - round six (runJ)
     - round seven (runL)
   * - setup, func slow
     - -0.666 ns, 158 endpoints, -21.4 ns in all
     - -0.469 ns, 121 endpoints, -19.8 ns in all
   * - hold, worst
     - -0.019 ns fast, 1 endpoint
     - -0.209 ns slow, -0.138 ns fast, 5 to 18 endpoints in every mode
   * - clock slew at typical
     - 221 ps, 38 pins
     - 295 ps, 6 pins
   * - clock insertion / skew (own script)
     - 3.346 / 0.990 ns
     - 3.672 / 0.953 ns
   * - SRAM pins
     - 2 outputs over 64 fF (90.5 fF), one BIST enable at 0.884 ns
     - 2 outputs over 64 fF (85.5 fF), the BIST enable within its limit
   * - routing, DRC
     - clean
     - 19,677 minimum-area markers (extraction in the ECO session)
   * - scan share of wire
     - 5.94%
     - 5.68%
   * - hold buffers
     - 2.62% of cell area
     - 2.91%
   * - cell area, wire
     - 765,114 um2, 3,579.3 mm
     - 787,230 um2, 3,666.6 mm
   * - power at the workload (typical, estimate)
     - 36.25 mW
     - 38.09 mW

Round eight
===========

The eighth round started from round seven's two faults, the minimum-area markers and the
hold misses, and made three changes. Each was measured in this round's runs:

- ``runM``: ``make signoff`` on a clean clone of commit db6ca92 with an empty build folder
  and ``THREADS=8``, from 14:37 on 2026-12-24. It is round seven's flow with the ECO's
  extraction taken out.
- ``runN``: ``runM``'s stages through scan ordering, then the tree of commit da2dc08
  through detailed routing at 6 threads, and from the ECO on the flow of commit e1808df at
  7 threads (``make signoff``). The hold stage script changed in e1808df only inside its
  routed-database branch, so its stage was not run again.

Causes and fixes
----------------

**No extraction where a routed database is written** (db6ca92). Round seven's ECO session
extracted its own wires and then wrote the database, which dropped the router's patch
shapes (the ``write_def`` test in round seven's record).

**Long-wire buffers of the tree moved to their loads** (da2dc08). The tree builder's
long-wire repair leaves its buffers (``wire*``) beside the driver of a long branch, and
the buffer placement step moved only the builder's own buffers. On ``runM``'s tree
``wire10912`` to ``wire10914`` (``buf_16``) stood 430 to 630 um from the centre of their
loads, with loads up to 950 um away::

    wire10913  1400.64 895.86  driven by clkbuf_6_46__f_clk_p2c_regs  [1408.32, 892.08]
        clkbuf_leaf_287_clk_p2c_regs  sg13g2_buf_8  1956 656
        clkbuf_leaf_274_clk_p2c_regs  sg13g2_buf_8  2012 607

They now move like the builder's buffers.

**The ECO keeps the routed global routing** (e1808df). Round seven's ECO cleared every
wire and routed the whole design again from a new global routing, so the clock nets came
out on new routes after the hold repair had been measured on the old ones: lane 3's
``coef_word`` was left at +0.12 ns by the routed hold session and read -0.21 ns at
sign-off. Each routed hold session now repairs inside an incremental global routing, the
diodes are placed inside one, and the detailed router routes every net again inside its
guides, kept or new. In a fresh session the incremental router takes up only the changes
made inside its window: a buffer inserted before ``global_route -start_incremental`` kept
nets without guides, and ``remove_buffers`` inside the window stopped on::

    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

So the removal of chained rebuffer cells, a net merge, is no longer made in the ECO. On
``runM``'s routed database it removed six buffers and left the worst setup slack at
-0.39 ns.

What the runs showed
--------------------

``runM`` read the same slack, clock and SRAM pin figures as round seven's ``runL`` to the
last digit, and its routing check passed, so the minimum-area markers came from the
extraction alone. Its hold miss is round seven's::

    fail hold/func/slow_1p08V_125C: -0.20877 ns (at least 0),
      u_core.g_lane[3].u_lane.access_half[14]$_DFF_PN0_/Q to
      u_core.g_lane[3].u_lane.coef_word[14]$_DFFE_PN0P_/SCD; 7 of 13040 endpoints miss

``runN``'s verdict was ``SIGNOFF FAIL bobbinet (not signed off): 25 passed; failed:
rebuilt; open: slack, clocks, electrical``: routing, DRC, antennas, LVS, the ``rtl``
check and the goals passed, and only the rebuilt check failed, since round eight's views
are not committed. It improved setup and hold but not to closure::

    fail setup/func/slow_1p08V_125C: -0.43637 ns (at least 0),
      u_core.u_hysteresis_inverter.play_state[3][1]$_DFF_P_/Q to
      u_core.u_hysteresis_inverter.partial_low[3][21]$_DFF_P_/D; 98 of 13059 endpoints miss,
      by 10.21 ns in all
    fail hold/func/fast_1p32V_m40C: -0.11914 ns (at least 0),
      u_core.g_lane[2].u_lane.access_addr[7]$_DFFE_PN0P_/Q to
      u_core.g_lane[3].u_lane.result[14]$_DFFE_PN0P_/SCD; 40 of 13040 endpoints miss

Its tree left hold at the fast corner at -0.27 ns on the routed database before the ECO
(``runM``: -0.16 ns), and the func session at the fast corner put in 649 hold buffers
(``runM``: 86) to reach +0.12 ns. Sign-off then read -0.119 ns, so the new routing inside
the kept guides still took up to 0.24 ns back. The guides were kept, so the difference
lies in the detailed routes and in the extraction. Two causes are open: the detailed router
does not lay the same wires again inside the same guides (the SRAM outputs below show it),
and the routed hold sessions read one nominal SPEF at both corners, where sign-off scales
the wire capacitance by 1.12 at slow and 0.88 at fast.

The SRAM data outputs got worse. On ``runM``'s routed database, before the ECO, no SRAM
output carried more than 45 fF (nominal extraction); after the ECO's routing sign-off read
``out_buffer`` ``B_DOUT[2]`` at 85.5 fF in ``runM`` and 83.8 fF in ``runN``, and ``runN``
added ``coef_bank_1`` ``A_DOUT[39]`` at 94.6 fF and ``coef_bank_4`` ``A_MEN`` at 0.598 ns
of slew against 0.595 ns. The SRAM pin pass runs at global routing only, so the ECO's
routing is not checked against the pin limits.

``runM``'s verdict was ``SIGNOFF FAIL bobbinet (not signed off): 24 passed; failed: rtl,
rebuilt; open: slack, clocks, electrical``. Routing, DRC, antennas and LVS passed. The
``rtl`` check failed, where the release run of round six passed it::

    fail registers: 2185 of 4855 registers' next states differ from the RTL:
      u_core.g_lane[0].u_lane.access_half[0], ...
    fail resets: 2 of 4855 registers' resets and sets differ from the RTL:
      u_core.u_link_receiver.u_reset_sync.meta, u_core.u_link_receiver.u_reset_sync.q
    fail macros: 1741 of 3758 macro inputs differ from the RTL: ...
    note: 134 registers of the RTL have no partner: u_core.u_creep_memory.macro_bist_ren, ...

Its cause is not traced. Round seven's netlist changes add only buffers (the enable trees),
and the equivalence check, the bench and the gate-level bench (BIST and TAP on the final
netlist) passed on the same netlist, but that does not explain the check's result, so it
stays a listed failure of that run. On ``runN``'s netlist the same check passed (7 of 7
items, 325 of 18,685 compare points resting on 20,000 random cycles). Whether ``runL``
ran into it is not known, since its report was lost.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - class
     - ``runM`` (db6ca92, clean)
     - ``runN`` (tree of da2dc08, ECO of e1808df)
   * - setup, func slow
     - -0.469 ns, 121 endpoints, -19.8 ns in all
     - -0.436 ns, 98 endpoints, -10.2 ns in all
   * - hold, worst
     - -0.209 ns slow, -0.170 ns typical, -0.138 ns fast
     - -0.060 ns slow, -0.053 ns typical, -0.119 ns fast (40 endpoints)
   * - routed hold sessions before repair, func fast
     - -0.16 ns, 86 buffers
     - -0.27 ns, 649 buffers
   * - clock slew at typical
     - 295 ps, 6 pins
     - 244 ps, 5 pins
   * - SRAM pins
     - 2 outputs over 64 fF (85.5 fF)
     - 3 outputs over 64 fF (94.6 fF), ``coef_bank_4`` ``A_MEN`` at 0.598 ns
   * - routing, DRC
     - pass, pass
     - pass, pass
   * - clock insertion / skew (own script)
     - 3.672 / 0.953 ns
     - 3.632 / 0.950 ns
   * - scan share of wire
     - 5.68%
     - 5.81%
   * - power at the workload (typical, estimate), cell area
     - 38.09 mW, 787,230 um2
     - 37.92 mW, 787,440 um2

What failed or went unchecked
-----------------------------

The hold drift through the ECO's routing is not closed by keeping the guides, and its two
candidate causes above were not measured apart. The ``rtl`` failure of ``runM`` is not
traced. ``runN`` is not a clean run, and no run of round eight was made a release; the own
checks still miss clock insertion, skew and the scan share of wire in both runs. The
routed SRAM output loads are not checked inside the flow.


Round nine
==========

The ninth round took up the two causes of round eight's hold drift that were left open,
the SRAM pins after the ECO's routing, and the hold misses at the typical corner. It
changed the ECO stage only, in commits 888b5aa and 88cf7aa, and was run twice:

- ``runO``: ``runN``'s stages through detailed routing, then the ECO and sign-off of
  commit 888b5aa at 6 threads (``make signoff``). It measured the first two changes.
- ``runP``: ``make signoff`` on a clean clone of commit 88cf7aa with an empty build folder
  and ``THREADS=8``, from 22:03 on 2026-12-24. (A first start on 888b5aa was stopped at
  scan ordering, when 88cf7aa was ready, and its folder emptied.)

Causes and fixes
----------------

**Routed parasitics by corner** (888b5aa). The ECO's hold sessions read one nominal
extraction at both corners, while sign-off reads the same extraction with its capacitance
unit scaled to 1.12 pF at the slow corner and 0.88 pF at the fast one (the ``*C_UNIT``
line of each corner's SPEF in its parasitics folder). The ECO's preparation now writes a
copy of its extraction for each corner with that unit, and each hold session reads its
corner's copy. On ``runN``'s routed database the func session at the fast corner then
starts at -0.287 ns with 720 endpoints below its margin, against -0.266 ns and 606 with the
nominal copy.

**SRAM pins on the routed wires** (888b5aa). The SRAM pin pass ran at global routing on
estimates, and nothing checked the pins after the ECO's routing. ``coef_bank_1``
``A_DOUT[39]`` drives three gates up to 260 um away and has had no pin buffer since global
routing, and sign-off read 94.6 fF there in ``runN``. On ``runN``'s routed database the
global-route estimate of that net read 54.6 fF in a fresh session and 11.5 fF inside the
ECO's setup-repair window, so the estimates cannot decide it there. The ECO now reads the
slow corner's routed copy and runs the same pass inside that window, before the estimates
take over again for the setup repair. On ``runN``'s routed database it buffered 28 outputs
and 5 inputs.

**Hold at the typical corner** (88cf7aa). Sign-off times hold at typical as well, and
``runN`` missed it there on 11 endpoints (-0.053 ns, ``u_command_north.op_half`` to lane
0's ``row_half``) that passed at fast. The ECO now adds a func session at typical, with the
typical Liberty and the nominal extraction. On ``runN``'s routed database alone it starts
at -0.273 ns and puts in 274 buffers to reach its 0.12 ns margin. The placed-tree hold
stage is unchanged.

**The rtl check of round eight.** ``runM``'s check left two reads of the RTL behind
(``read_slang-written`` and ``read_slang-optimised``), the second through Yosys's
``synth -run coarse:fine`` and ``opt -full``, and it reported 134 RTL registers without a
partner, among them the collars' ``macro_bist_ren``, which synthesis keeps apart on
purpose. ``runN``'s check, on the same RTL, left ``read_slang-written`` and
``read_verilog-written`` and matched all 4,968 registers. So the failure came with the
optimised read of the RTL, whose merged registers have no partner in our netlist. What
made the check take that read in ``runM`` alone was not found; it is the check's own
choice, so it is listed and not worked round.

What the runs showed
--------------------

The electrical class is closed. ``runO`` passed every slew, capacitance and fanout item
in every mode and corner, so its pending row was removed.

Setup stayed where round eight left it, since nothing in this round touched it::

    fail setup/func/slow_1p08V_125C: -0.429 ns (at least 0),
      u_core.u_coef_bank_2.u_macro/A_DOUT[11] to
      u_core.g_lane[0].u_lane.access_half[11]$_DFF_PN0_/D; 95 of 13059 endpoints miss,
      by 10.47 ns in all

Hold now passes at the slow corner, and improved at typical and fast, but the drift
through the ECO's routing is still there::

    fail hold/func/fast_1p32V_m40C: -0.10019 ns (at least 0),
      u_core.u_command_north.op_cmd[10]$_DFF_PN0_/Q to
      u_core.g_lane[0].u_lane.row_half$_DFFE_PN0P_/SCD; 35 of 13040 endpoints miss
    fail hold/func/typ_1p20V_25C: -0.037529 ns (at least 0), same path; 7 of 13040

The same path on the ECO's own routed extraction at the fast corner, before its final
routing, read +0.122 ns, so the scaled SPEF was not the cause. The difference lies in the
capture clock. Sign-off clocks ``row_half`` at 1.818 ns, the hold session saw 1.575 ns,
and the launch clock moved by 0.02 ns only::

                                   hold session      sign-off
    clkbuf_0_clk_p2c/X             fanout 2          fanout 4
    clkbuf_1_0_0_clk_p2c/X         fanout 4, 301 fF  fanout 8, 362 fF
    clkbuf_3_1_0_clk_p2c/X         0.2074 ns         0.4800 ns (wire and cell)
    row_half/CLK                   1.5752 ns         1.8176 ns

The new loads on those two nets are antenna diodes (``eco_antenna_65`` to ``70``) that
the ECO places at the pins that the routed antenna check names, after the hold sessions.
Their nets get new global routes, and the top of the ``clk_p2c`` tree came out longer. The
ECO added 11 diodes to clock nets in all (10 placed from the check and 1 by the later
repair rounds), against 17 that the global routing stage had put there. The fix is to give
the clock nets their diodes outside the incremental global routing, so that
the ECO routes no clock net anew.

The typical-corner session added nothing in ``runP``: after the sessions at fast, the
func paths at typical read +0.16 ns on the routed extraction. So its misses at sign-off
come from the same clock drift.

``runP`` rebuilt ``runO``'s layout exactly: its routed database before the ECO was the
same file as ``runN``'s (compared byte for byte), its ECO made the same changes, since the
typical session added nothing, and its GDS and every hand-off view equal ``runO``'s. So
the views of ``runO`` were committed (1bea0df) before ``runP``'s sign-off, and its rebuilt
check passed on them. The electrical row left signoff/pending in 0f66b6e, and the
sign-off of ``runP`` was started again on that commit in the same checkout; ``make``
rebuilt nothing, since no stage's inputs had changed.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - class
     - ``runN`` (round eight)
     - ``runO`` and ``runP`` (round nine)
   * - setup, func slow
     - -0.436 ns, 98 endpoints, -10.2 ns in all
     - -0.429 ns, 95 endpoints, -10.5 ns in all
   * - hold, worst
     - -0.060 ns slow, -0.053 ns typical, -0.119 ns fast (40 endpoints)
     - passes at slow, -0.038 ns typical, -0.100 ns fast (35 endpoints)
   * - ECO hold sessions, func slow and fast, before repair
     - -0.27 ns at fast on 606 endpoints, 649 buffers there (nominal SPEF)
     - -0.29 ns at slow (93 endpoints, 79 cells), -0.21 ns at fast (617 endpoints, 584
       cells), with the SPEF scaled to each corner
   * - clock slew at typical
     - 244 ps, 5 pins
     - 247 ps, 5 pins
   * - SRAM pins
     - 3 outputs over 64 fF (94.6 fF), ``coef_bank_4`` ``A_MEN`` at 0.598 ns
     - all within their limits (28 outputs and 5 inputs buffered by the ECO's pass)
   * - routing, DRC, LVS, antennas
     - pass
     - pass
   * - verdict
     - FAIL: rebuilt
     - ``runN`` FAIL: rebuilt; ``runP`` OPEN: slack, clocks

Attempts on each open class
---------------------------

The milestone asks for three different attempts on each target that stays open. These are
the rounds that worked on each class, with the sign-off or own-script figure after each
and the best one reached.

.. list-table::
   :header-rows: 1

   * - class
     - attempts and figures
     - best figure
     - what limits it now
   * - setup (func, slow)
     - Collar registers kept apart, -1.50 to -1.21 ns (first closure round); tree balanced
       on routes and setup repair before routing, -0.96 ns (round five); enable trees for
       the clock-gate clones and wire capacitance by corner, -0.67 to -0.47 ns (rounds
       six and seven); setup repair inside the ECO's kept global routing, -0.44 ns (round
       eight); -0.43 ns in round nine
     - -0.429 ns, 95 endpoints (round nine)
     - SRAM read data into the lanes and the hysteresis partial sums. The macros are
       clocked up to 0.8 ns after the lane registers (round seven), so what is left
       lies in the tree (useful skew on the SRAM leaves) or in a register stage of the
       RTL, which is frozen
   * - hold
     - Placed-tree and routed repair for each mode and corner (first closure round); margins
       and order of the ECO's steps (rounds three to six, -0.019 ns fast on 1 endpoint);
       the ECO inside the kept global routing (round eight); corner-scaled extraction and
       a typical session in the ECO (round nine, slow closed, -0.100 ns fast)
     - -0.019 ns fast, 1 endpoint (round six, release 1.1)
     - The ECO's antenna diodes on clock nets come after its hold repair and reroute
       the top of the ``clk_p2c`` tree
   * - clock slew at typical
     - Designed trunk, cloned gates and balancing (489 to 302 ps, rounds one and three);
       SRAM leaves and dummy loads (254 ps, round five); clone and SRAM leaf limits (295
       ps on 6 pins, round seven); long-wire buffers moved to their loads (244 ps on 5
       pins, round eight)
     - 221 ps on 38 pins (round six), 244 ps on 5 pins (round eight)
     - Lane 2's ``coef_acc_rdata`` leaf
   * - clock insertion and skew (own script)
     - Designed trunk and balancing (4.04 / 2.03 to 3.36 / 1.17 ns, first closure round);
       SRAM leaves by arrival and dummy loads (3.30 / 0.83 ns, round five); balancing on
       the routes (3.35 / 0.99 ns, round six); long-wire buffers moved (3.63 / 0.95 ns,
       round eight)
     - 3.299 / 0.830 ns (round five)
     - The balancing reads global-route arrivals, which over-read long branches by up to
       1 ns against extraction
   * - scan share of wire (own script)
     - Reordering after detailed placement with 2-opt in bands and a planned scan-enable
       tree (6.41 to 5.70%, first closure round); reordering after the tree moved cells
       (5.68%, round seven)
     - 5.68% (round seven)
     - The eight chains each sweep a band across the whole die, through the macro rows,
       and two attempts only were made on it

What failed or went unchecked
-----------------------------

``runP``'s verdict was ``SIGNOFF OPEN bobbinet (not signed off): 27 passed; open: slack,
clocks``, and ``make signoff`` then failed on the own checks for clock insertion (3.651 ns),
clock skew (0.958 ns) and the scan share of wire (5.78%), all listed in signoff/pending.
``runO``'s verdict was ``FAIL`` on the electrical check, only because its pending row had
nothing left under it, and on rebuilt, since its views were not committed yet. The hold drift was traced to the clock diodes on one path
(``op_cmd[10]`` to lane 0's ``row_half``) and counted on the whole ECO (11 clock diodes),
but the other endpoints' capture clocks were not compared one by one. The fix for it, the
clock insertion and skew targets, the clock slew on lane 2's leaf and setup were not worked
on in this round. The scan share of wire has had two attempts. An incremental global
routing in the ECO left a congestion report of one clock net in the checkout's top folder
(usage 200 against a capacity of 3 in one cell), which was not followed up.
