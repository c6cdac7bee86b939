Runs
====

Every run that decided something, newest last. Timing is the placed design at the
slow corner (1.08 V, 125 C) with placement parasitics, ideal clocks, 5% derates,
3% setup uncertainty, before scan stitching and the clock tree. Routing, hold and
DRC figures do not exist yet, because no run has gone past detailed placement.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - cells
     - clk_core WNS (ns)
     - clk_core TNS (ns)
     - hold
     - overflow
     - DRC
     - design area (um2)
   * - ``synth_lanes`` (8 and 4 lanes)
     - synthesis
     - 44,350 / 34,326
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - 671,139 / 509,289 of cells
   * - first placement
     - detailed placement
     - 34,339
     - -2.475
     - -99.8
     - not run
     - not run
     - not run
     - not recorded
   * - rebuffer chains removed
     - detailed placement
     - 34,339
     - -1.175
     - -14.7
     - not run
     - not run
     - not run
     - not recorded
   * - Booth multipliers
     - detailed placement
     - 31,450
     - -1.143
     - -19.0
     - not run
     - not run
     - not run
     - not recorded
   * - carry map and slew target
     - detailed placement
     - 35,221
     - -0.163
     - -0.25
     - not run
     - not run
     - not run
     - 2,511,477 with macros (74% of the core)

The records are ``synth_lanes.rst`` and ``placement.rst``.
