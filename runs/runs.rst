Runs
====

Every run that decided something, newest last. Up to the Booth and carry-map runs,
timing is the placed design at the slow corner (1.08 V, 125 C) with placement
parasitics, ideal clocks, 5% derates and 3% setup uncertainty, before scan stitching
and the clock tree. From the clock tree on, clocks are propagated, the flow SDC is
used, and the stage's own estimate of parasitics (placement or global route) is
named in the run's record.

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

   * - first global route (half-pitch tracks)
     - global route
     - 47,000
     - not read
     - not read
     - after repair per mode, 0.03 to 0.05 (placement estimate)
     - 3,249
     - not run
     - not recorded
   * - 60 um corridors between macro pairs
     - detailed route, stopped after 2 passes
     - 47,200
     - -2.31 (global route)
     - not read
     - -0.61 (global route, slow)
     - 0
     - 30,231 router markers after pass 2
     - not recorded
   * - tree with SRAM pins on register leaves, grid links to all pads, tracks on the LEF grid (``build/pass2``, flow at 4dcae83)
     - GDS, full sign-off run
     - 47,300 placed, without fill
     - -1.499 (sign-off, func, slow, extracted)
     - -79.3 (sign-off, func, slow)
     - -0.98 slow, -0.43 fast (sign-off, func)
     - 0
     - 0 router markers; kit deck: see signoff.rst
     - 2,587,106 with macros (flow report)
   * - closing run of round two: collars kept apart, tree from the floorplan, hold ECO with full reroute (``runB``, 5711d38)
     - GDS, full sign-off run
     - 48,699 placed
     - -1.206 (sign-off, func, slow, extracted)
     - -84.7 (sign-off, func, slow)
     - -0.07 slow, -0.23 fast (sign-off, func)
     - 0
     - 2 TM2.b (kit deck)
     - 2,604,013 with macros (flow report)
   * - closing run of round three: 2,600 um die, tree buffers at their loads, setup repair in the ECO (``runC``, 5318f3c)
     - GDS, full sign-off run
     - see runs/signoff.csv
     - -1.048 (sign-off, func, slow, extracted)
     - -85.0 (sign-off, func, slow)
     - -0.56 slow, -0.47 fast (sign-off, func)
     - 0
     - not recorded (the run's sign-off report was lost with its machine; the release
       run below, on the same flow, found 1 TM1.b)
     - 2,610,165 with macros (flow report)
   * - release run of round three: the flow of 5318f3c with ``runC``'s views (``runD``, 93704d5)
     - GDS, full sign-off run, views equal to ``runC``'s
     - 34,379 after synthesis (runs/release_1.0.rst)
     - -1.048 (sign-off, func, slow, extracted)
     - -85.0 (sign-off, func, slow)
     - -0.56 slow, -0.47 fast (sign-off, func)
     - 0
     - 1 TM1.b (kit deck)
     - 772,053 cell area (sign-off)
   * - closing run of round four: SRAM leaves left early at the tree, antenna repair on
       the detailed routing (``runE``, a04f84a, 8 threads)
     - GDS, full sign-off run
     - 34,379 after synthesis
     - -1.310 (sign-off, func, slow, extracted)
     - -145.6 (sign-off, func, slow)
     - -0.19 slow, -0.13 fast (sign-off, func)
     - 0
     - 1 TM1.b (kit deck)
     - 774,734 cell area (sign-off)
   * - closing run of round five: dummy loads beside their drivers, TopMetal1 straps clear of
       their own stripes (``runH``, 694d974, 8 threads)
     - GDS, full sign-off run
     - 34,379 after synthesis
     - -0.958 (sign-off, func, slow, extracted)
     - -42.8 (sign-off, func, slow)
     - +0.139 slow, -0.030 fast (sign-off, func)
     - 0
     - clean (kit deck)
     - 766,232 cell area (sign-off)
   * - release run of round five: the flow of 694d974 with ``runH``'s views (``runI``,
       53f28c4, 8 threads)
     - GDS, full sign-off run, every view equal to ``runH``'s
     - 34,379 after synthesis (runs/release_1.0.rst)
     - -0.958 (sign-off, func, slow, extracted)
     - -42.8 (sign-off, func, slow)
     - +0.139 slow, -0.030 fast (sign-off, func)
     - 0
     - clean (kit deck)
     - 766,232 cell area (sign-off)
   * - round six on ``runH``'s placement: tree balanced on global routing, SRAM leaves by
       arrival (``runU``, 13d3c6e; tree and global route at 4 threads, the rest at 6)
     - GDS, full sign-off run
     - 34,379 after synthesis
     - -0.666 (sign-off, func, slow, extracted)
     - -21.4 (sign-off, func, slow)
     - +0.051 slow, -0.019 fast (sign-off, func)
     - 0
     - clean (kit deck)
     - 765,114 cell area (sign-off)
   * - closing run of round six: the flow of 13d3c6e on a clean clone (``runJ``, 6 threads)
     - GDS, full sign-off run, every view equal to ``runU``'s
     - 34,379 after synthesis
     - -0.666 (sign-off, func, slow, extracted)
     - -21.4 (sign-off, func, slow)
     - +0.051 slow, -0.019 fast (sign-off, func)
     - 0
     - clean (kit deck)
     - 765,114 cell area (sign-off)
   * - release run of round six: the flow of 13d3c6e with ``runJ``'s views (``runK``,
       8d1aa3d, 8 threads)
     - GDS, full sign-off run, every view equal to ``runJ``'s
     - 34,379 after synthesis (runs/release_1.1.rst)
     - -0.666 (sign-off, func, slow, extracted)
     - -21.4 (sign-off, func, slow)
     - +0.051 slow, -0.019 fast (sign-off, func)
     - 0
     - clean (kit deck)
     - 765,114 cell area (sign-off)
   * - closing run of round seven: wire capacitance by corner, enable trees for the
       clock-gate clones, clones of four registers (``runL``, cfcd097, 6 threads)
     - GDS, full sign-off run; routing and DRC failed (the ECO session's extraction)
     - 34,379 after synthesis
     - -0.469 (sign-off, func, slow, extracted)
     - -19.8 (sign-off, func, slow)
     - -0.209 slow, -0.138 fast (sign-off, func)
     - 0
     - 19,677 minimum-area markers (sign-off)
     - 787,230 cell area (sign-off)
   * - round seven's flow without the ECO's extraction, on a clean clone (``runM``,
       db6ca92, 8 threads)
     - GDS, full sign-off run
     - 34,379 after synthesis
     - -0.469 (sign-off, func, slow, extracted)
     - -19.8 (sign-off, func, slow)
     - -0.209 slow, -0.138 fast (sign-off, func)
     - 0
     - routing and DRC clean (sign-off); ``rtl`` check failed
     - 787,230 cell area (sign-off)
   * - round eight: ``runM``'s placement, long-wire tree buffers moved to their loads, ECO
       inside the kept guides (``runN``, da2dc08 and e1808df, 6 and 7 threads)
     - GDS, full sign-off run
     - 34,379 after synthesis
     - -0.436 (sign-off, func, slow, extracted)
     - -10.2 (sign-off, func, slow)
     - -0.060 slow, -0.119 fast (sign-off, func)
     - 0
     - routing and DRC clean (sign-off)
     - 787,440 cell area (sign-off)
   * - round nine's ECO (SPEF by corner, SRAM pin pass on the routed extraction) on
       ``runN``'s routed database (``runO``, 888b5aa, 6 threads)
     - GDS, full sign-off run
     - 34,379 after synthesis
     - -0.429 (sign-off, func, slow, extracted)
     - -10.5 (sign-off, func, slow)
     - passes slow, -0.038 typical, -0.100 fast (sign-off, func)
     - 0
     - routing and DRC clean (sign-off); electrical passes
     - 786,952 cell area (sign-off)
   * - round nine on a clean clone (``runP``, 88cf7aa, 8 threads; sign-off at 0f66b6e)
     - GDS, full sign-off run
     - 34,379 after synthesis
     - -0.429 (sign-off, func, slow, extracted)
     - -10.5 (sign-off, func, slow)
     - passes slow, -0.038 typical, -0.100 fast (sign-off, func)
     - 0
     - routing, DRC and LVS clean (sign-off); verdict OPEN
     - 786,952 cell area (sign-off)
   * - clock diodes outside the incremental routing, the ECO's routing session on
       ``runO``'s database after its hold sessions (``runQ``, 6 threads)
     - ECO database, own extraction and timing, no sign-off
     - 34,379 after synthesis
     - -0.435 (own timing, func, slow, extracted)
     - not read
     - +0.122 slow, +0.106 typical, +0.082 fast (own timing, func)
     - 0
     - router 0 violations, antenna check 0
     - not read
   * - round ten: the ECO of 1bde60f (clock-net diodes outside the incremental routing) on
       ``runP``'s routed database (``runR``, 6969d6f, 6 threads)
     - GDS, full sign-off run
     - 34,379 after synthesis
     - -0.435 (sign-off, func, slow, extracted)
     - -12.3 (sign-off, func, slow)
     - passes in every mode and corner (sign-off)
     - 0
     - routing, DRC and LVS clean (sign-off); rebuilt failed on the committed models
     - 787,050 cell area (sign-off)
   * - round ten on a clean clone, mirroring kept after the tree (``runS``, 45770b0, 8
       threads), stopped in the ECO
     - detailed routing, own extraction and timing
     - 34,379 after synthesis
     - -0.779 (own timing, func, slow, before the ECO)
     - not read
     - -0.199 fast (own timing, before the ECO)
     - 0
     - not checked
     - not read
   * - round ten's tree and wire resistance (4b43e0e) from global placement on ``runP``'s
       synthesis (``ctsT``, 4 threads to detailed routing)
     - detailed routing, own extraction and timing
     - 34,379 after synthesis
     - -0.526 (own timing, func, slow, before the ECO)
     - not read
     - -0.334 fast (own timing, before the ECO)
     - 0
     - not checked
     - not read
   * - round eleven: the five RTL changes and round ten's flow, ``make signoff`` on a clean
       clone (``runU``, e77308a, 10 threads)
     - GDS, full sign-off run
     - 35,796 after synthesis
     - -1.107 (sign-off, func, slow, extracted)
     - -38.6 (sign-off, func, slow)
     - passes in every mode and corner (sign-off, +0.027)
     - 0
     - routing, DRC and LVS clean (sign-off); rebuilt failed on the committed views
     - 796,451 cell area (sign-off)
   * - round eleven: Metal4 and Metal5 capacitance fitted to the extraction (``runV``,
       1d7fd31, 4 threads, through detailed routing)
     - detailed routing, own extraction and timing
     - 35,796 after synthesis
     - -0.48 (own timing, func, slow, extracted, before the ECO)
     - -7.4 (own timing, func, slow, extracted)
     - -0.25 (global-route estimate, before the ECO)
     - 0
     - router 0 violations
     - not read
   * - round twelve: channels and lanes kept apart in synthesis, balancing to the latest
       register, ECO on propagated clocks and the extraction (``runX``, b8a7690, 10 threads)
     - global routing, stopped on GRT-0232 in an incremental update
     - 35,530 after synthesis
     - not reached
     - not reached
     - not reached
     - 0 (full routing)
     - not reached
     - not read
   * - round twelve: ``make signoff`` on a clean clone of c28b4b6, continued from the
       global routing stage at a4c1856 and from the ECO at a649d90 (``runY``, 10 threads)
     - GDS, full sign-off run
     - 35,530 after synthesis
     - -0.820 (sign-off, func, slow, extracted)
     - -18.48 (sign-off, func, slow)
     - passes in every mode and corner (sign-off, +0.050)
     - 0
     - DRC and LVS clean (sign-off); 1 antenna net
     - 809,631 cell area (sign-off)
   * - round thirteen: ``make signoff`` on a clean clone of 8ba22d7, continued from the
       global routing stage at ad6aeff and 50415cc (``runZ``, 10 threads)
     - ECO, stopped in its second routed antenna round (DPL-0036)
     - 35,530 after synthesis
     - -0.86 before the ECO's repair, -0.769 after it (ECO's extraction, slow); -0.62 at
       global routing (estimate)
     - -22.14 before the ECO's repair, -6.3 after it (ECO's extraction, slow)
     - +0.12 after the ECO's hold sessions (their estimate)
     - 0
     - 0 after detailed routing; 55 antenna nets after the ECO's routing
     - not read
   * - round fourteen: ``runA``, a clean clone of c218403 (10 threads)
     - tree stage, stopped
     - 35,530 after synthesis
     - -0.61 on the coefficient banks' read paths (tree stage's netlist, global-route
       estimate)
     - not read
     - not read
     - not run
     - not run
     - not read
   * - round fourteen: ``make signoff`` in one checkout from synthesis at 28bee35 and from
       the global routing stage at 13de0dc (``runB``, 10 threads; its earlier starts are in
       closure.rst)
     - GDS, full sign-off run
     - 35,679 after synthesis
     - -0.361 (sign-off, func, slow, extracted); -0.08 at global routing (estimate)
     - -0.81 (sign-off, func, slow)
     - -0.038 at fast on 3 endpoints (sign-off)
     - 0
     - DRC and LVS clean, no antenna net (sign-off)
     - 791,930 cell area (sign-off)
   * - round fifteen: ``make signoff`` in one checkout, from synthesis at ba69f95 and from the
       global routing stage at 94df976, the ECO again at 8a78159 (``runT``, 10 threads)
     - ECO's detailed routing, stopped at 616 violations after ten iterations
     - not read
     - -0.51 at global routing (estimate)
     - -10.53 at global routing (estimate)
     - -0.27 at global routing (estimate)
     - 0
     - main routing 0; ECO's routing 616, stopped
     - not read
   * - round sixteen: ``make signoff`` from a clean clone into an empty build, through the
       detailed routing at 696da8f, the ECO at bd2ebbf and its second round on at b622d9f
       (``runW``, 10 threads)
     - GDS, full sign-off run
     - 35,679 after synthesis
     - -0.506 (sign-off, func, slow, extracted); -0.18 at global routing (estimate)
     - -2.37 (sign-off, func, slow)
     - passes in every mode and corner (sign-off)
     - 0
     - DRC and LVS clean, no antenna net (sign-off)
     - 815,869 cell area (sign-off)

The records are ``synth_lanes.rst``, ``placement.rst``, ``routing.rst``, ``signoff.rst`` and ``closure.rst``.
