Scan chains, clock tree and routing
===================================

These runs took the placed design through scan stitching, the clock tree, hold
repair and global routing. Each is ``make route`` from the stage that changed.

Scan chains
-----------

``flow/scan_stitch.tcl`` runs after global placement. It cuts the core into eight
horizontal bands of equal flop count, in the order of the scan-in pads, and runs each
chain west to east in a serpentine of three sub-strips. A band's flops are grouped by
clock domain so that a chain changes domain at most twice, with an ``sg13g2_dllrq_1``
lockup latch at each change::

    chain 0: 574 flops, 0 lockups, domains clk, scan wire 11443 um
    chain 4: 573 flops, 2 lockups, domains rx_clk,spi_sclk,clk, scan wire 15979 um
    chain 7: 573 flops, 1 lockups, domains spi_sclk,clk, scan wire 15644 um

Every chain ends on a ``clk_core`` flop. A first version ended chain 5 on an SPI flop,
and the flow SDC then timed that flop against the forwarded clock at ``tx_data[5]``
(-11.96 ns), so the core group now always comes last. The scan-out tie cells had been
renamed by tie fanout repair in the floorplan stage, so the script finds each one by
tracing back from its ``tx_data`` pad through the test-mode mux.

The placed design showed two setup misses of -1.17 ns and -0.29 ns on scan links
from ``clk_spi`` into ``clk_rx`` flops. Those two clocks have no functional path
between them, and the flow timed the links on the edges of two unrelated periods
(a 99 ns required time). The flow SDC now drops both directions between them. The
scan modes time these links at the tester clock.

The chain check (``scripts/check_chains.py``) gives 8 chains of 573 and 574 flops
(0.17% apart), 6 lockups, no chain ending on a synchronizer's first stage, and a scan
wire share of 7.59% as estimated from placed pins (219.6 mm of 2,895 mm), against
5%. The scan-enable tree is 58 mm of that and the chains 114 mm. The routed figure
is measured in ``make signoff``. The shift simulation (``scripts/scan_shift_sim.sh``)
passes every chain on the stitched netlist in 26 s.

Clock tree
----------

The tree is built by ``clock_tree_synthesis`` from the pad with sink clusters of
eight, and the trunk from the pad to the second level gets a double-width,
double-spacing rule. The own clock check on the first tree read an insertion delay of
4.12 ns and a skew of 2.44 ns at the slow corner, against 3.5 ns and 0.6 ns. Three
causes were found in the reports:

- Each clock gate sits at leaf level of the main tree and gets a full subtree below
  it, about 1.3 ns deeper than the ungated flops (the hysteresis gate drives 973
  flops).
- The SRAM clock pins get a tree of their own, which arrives about 2 ns before the
  flops, and the builder ignores the ``*_BIST_CLK`` pins, which have no timing check
  in the Liberty.
- A buffer every 150 um along the H-tree branches puts up to 14 buffers of 0.11 ns
  in series.

Setup after the tree and its repair was -0.06 ns. The clock targets stay open.

Link-out hold
-------------

The words on ``tx_data``, ``tx_valid`` and ``tx_sof`` leave on the ``clk_core`` edge
that raises ``tx_clk``. At the fast corner the ``tx_clk`` pad rises in 2.05 ns into
10 pF while a data pad falls in 1.44 ns, and ``tx_clk`` passes two fanout buffers, so
a falling bit reached its pin 0.63 ns before the clock::

     2    1.61    1.44    4.07 v u_pad_tx_data_14/pad (sg13g2_IOPadOut16mA)
     2    1.73    2.05    4.77 ^ u_pad_tx_clk/pad (sg13g2_IOPadOut16mA)
                                 -0.63   slack (VIOLATED)

Hold repair left these pins unrepaired (RSZ-0064) with two and then three delay
cells in front of each pad. The tree stage now puts six ``sg13g2_dlygate4sd3_1`` in
front of every link-out pad, which setup can spare under its two-cycle path.

Hold repair by mode
-------------------

Hold is repaired in one OpenROAD session for each mode and corner, with the mode's
sign-off SDC and one corner's views loaded, as sign-off times them. With both corners
in one session the forwarded clock took slow delays up to its divider at the fast
corner and the link-out hold read -5.39 ns. Scan shift started at -0.43 ns at the
fast corner and ends at +0.05 ns.

Global routing
--------------

The first global route ran 30 rounds and kept an overflow of 3,249, almost all of it
in gcells of zero capacity::

    Metal2          536542        121444           22.63%             1 /  1 / 1068
    Metal4          706654         71582           10.13%             1 /  2 / 1740
    Total          2859159        505445           17.68%             9 /  3 / 3249

The congestion report placed them over the two hysteresis state memories, 27 nets
deep on every gcell row, and over the bank rows of the north group. About 480 nets
cross from the hysteresis channel to the middle band (clock branches, the state
read data and the hysteresis logic that the placer had spread on both sides), and
over a macro Metal2 and Metal4 have no tracks. The pairs of macros stood only their
two halos apart. The macro script now opens a 60 um corridor beyond the halos
between the two macros of every row, and the next global route had no overflow::

    Total          2858609        521226           18.23%             0 /  0 /  0

Setup read -2.31 ns on that route. The worst path was a hysteresis threshold
register whose net had grown to 0.40 pF and 2.5 ns of slew, and the worst path
group was the ``rst_n`` bound. In the flow SDC ``test_mode`` is free, so ``rst_n``
also reaches every core flop through the test bypass, and hold repair for the scan
modes had put 2 ns of delay cells at its root. The flow now bounds ``rst_n`` by the
tester period (the functional mode keeps its core-period bound), and the global
route stage repairs slew, capacitance and setup on routed estimates, which brought
the slack to -0.20 ns.

Detailed routing and the track grid
-----------------------------------

The first detailed route (Metal2 reserve 0.3) had 63,447 markers after its first
pass and still 30,231 after its third, about 20 minutes a pass on 8 threads::

    Viol/Layer      Metal1 Metal2   Via2 Metal3 Metal4 Metal5
    Metal Spacing        2  23565      0    265     55      2
    Short                0   6647      0   1164    136    116

Raising the Metal2 reserve to 0.65 (and 0.5 on Metal3) brought the overflow back over
the bank rows, and so did 0.3 on every layer. The cause was the track grid. The
floorplan had put the tracks half a pitch off zero (0.24 um across, 0.21 um up), while
the cells' pin centres and the technology LEF's tracks start at zero (``sg13g2_nand2_1``
pin B is centred at x = 0.475 um), so nearly every pin access was off track. The
SRAM pins are the other way round, half a pitch off the macro origin (``A_ADDR[0]`` is
centred at 388.57 um), so the macro script now snaps each macro's origin to 0.24 um
past a multiple of 0.48 um. With both on the grid the first pass ended with 24,555
markers instead of 63,447, in 11 minutes instead of 20.

Clock tree and grid, second version
-----------------------------------

Two changes came in with the track fix. The clock tree stage takes every SRAM clock
pin (``A_CLK``, ``B_CLK`` and both BIST clocks) off the core clock before the build
and hangs it on the nearest register leaf afterwards, and puts a buffer every 450 um
instead of every 150 um. On the global-routed design the own clock check read:

.. list-table::
   :header-rows: 1

   * - tree
     - insertion (ns)
     - skew (ns)
     - earliest sink
   * - first (150 um, SRAM tree of its own)
     - 4.25
     - 2.60
     - ``u_hyst_state_1`` ``A_CLK`` at 1.65 ns
   * - second (450 um, SRAM pins on leaves)
     - 3.08
     - 1.17
     - a ``u_hyst_state_0`` read-data flop at 1.91 ns

The skew that is left comes from the clock gates. Each ``sg13g2_slgcp_1`` drives the
root of its gated tree over a long net (1.24 ns from the lane 0 gate at the slow
corner, then 1.02 ns on one leaf), so the lanes' flops arrive up to 1.2 ns after the
free ones, and the functional hold check between the command channel and lane 0 read
-1.25 ns at global route. A delay-padding pass in the tree stage was tried in a side
run and did not move the measured arrivals, so it was left out.

The power grid now links every VDD and VSS pad to the core ring, where the first grid
joined the ring to the pad ring on the west and east sides only, and its TopMetal1
straps are 8 um wide at a 37.8 um pitch (TopMetal2 12 um at 75.6 um). With every cell
connected, the own IR check read 4.56% (VDD) and 2.82% (VSS) in MBIST on the first
grid and 1.69% and 1.45% on the second, on the clock-tree database with placement
parasitics.

Summary
-------

.. list-table::
   :header-rows: 1

   * - run
     - overflow
     - setup WNS (ns)
     - hold WNS (ns)
     - note
   * - first global route
     - 3,249
     - not read
     - not read
     - macro pairs two halos apart
   * - 60 um corridors
     - 0
     - -2.31
     - -0.61
     - no repair at global route
   * - repair at global route
     - see runs.rst
     - -0.20 after repair
     - see runs.rst
     - flow bound on ``rst_n`` at 40 ns
