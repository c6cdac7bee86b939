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
