First full sign-off run
=======================

The flow at commit 4dcae83 built the design from the placed netlist to a GDS with
seal ring and fill, in a build folder of its own (``build/pass2``, the same stages as
``make signoff``). ``signoff run signoff/bobbinet.toml -D build=build/pass2`` then
judged that database in three runs, each with its own output folder, so that the
long gate-level and power runs went side by side with the rest:

.. list-table::
   :header-rows: 1

   * - output folder
     - checks
   * - ``build/signoff/pass2``
     - every check but the three below
   * - ``build/signoff/pass2_sim``
     - gatesim (power and ir stopped there on a wrong workload name)
   * - ``build/signoff/pass2_power``
     - power and ir, after the workload named the bench run in full

Every check of the list ran on the one database and came back with a verdict. Each row of signoff/pending names what failed.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figures and notes
   * - lock, design, size, bench, coverage, mutants, goals
     - pass
     - coverage 98.2% lines, 95.4% branches
   * - gatesim
     - pass
     - all eight bench runs on the synthesized and the final netlist, from three random starts and from all ones
   * - equiv, rtl, structure, crossings, placement, macros, grid, parasitics, corners
     - pass
     - equivalence and the RTL match compared with ``test_mode`` = 0; the RTL match rests on
       20,000 random cycles for 322 of 18,622 compare points (lane multiplier products); five
       lockup latches listed
   * - sdc, constrained, exceptions
     - pass
     -
   * - power, ir
     - pass
     - 34.9 mW at the typical corner over the 12.48 ms workload, 17.1 mW of it in the clock; IR drop 0.19% (2.2 mV)
   * - routing
     - 5 of 6 items
     - the 52 signal ports on their TopMetal2 bond pads read as nets above Metal5
   * - antenna
     - fail
     - 33 clock nets on Metal3, worst ratio 1,065 at the creep clock gate's input
   * - electrical
     - 1 of 55 items
     - SRAM BIST address slew 1.38 ns (limit 0.60 ns), SRAM data outputs up to 95 fF (limit 64 fF), clock roots of ``rx_clk`` and ``tck`` with a fanout of 16
   * - slack
     - 105 of 126 items
     - see below
   * - clocks
     - 75 of 84 items
     - clock slew 467 ps at typical (limit 150 ps) on 194 pins; port skew 1.64 ns in the scan modes (limit 1.2 ns)
   * - lvs
     - pass
     - macros, pads, bond pads, corners and I/O fillers are black boxes
   * - drc
     - 3 of 4 items
     - 8 ``Slt.c.TM2`` markers, TopMetal2 wider than 30 um without a slit, on the supply
       links to the pads (for example at 552, 322 um); density and every other rule are
       clean. The 895 ``Pad.fR`` markers where each bond pad meets its pad cell lie inside
       the kit's cells and are not counted. The decks took 78 minutes

The slack items that fail, with their worst paths::

    setup/func/slow_1p08V_125C: -1.4991 ns, u_core.u_coef_bank_0.expect_compare$_DFF_PN0_/Q
        to u_core.u_hyst_weights.bist_fail$_DFFE_PN0P_/D; 218 of 11813 endpoints miss
    hold/func/slow_1p08V_125C: -0.98372 ns, u_core.g_lane[1].u_lane.operand_first$_DFF_PN0_/Q
        to u_core.g_lane[0].u_lane.acc[26]$_DFF_PN0_/SCD; 106 of 11793 endpoints miss
    hold/func/fast_1p32V_m40C: -0.4288 ns, u_core.u_command_north.op_half$_DFF_PN0_/Q
        to u_core.g_lane[0].u_lane.row_half$_DFFE_PN0P_/D; 143 of 11793 endpoints miss

Causes
------

The setup miss is a BIST path across the die. Flat synthesis merged the equal
``expect_compare`` registers of the collars into one, so the register of
``u_coef_bank_0`` at the north edge also feeds the compare of ``u_hyst_weights`` in
the middle. The registers need to be kept apart (a keep on the collar's compare
stage), which is an RTL or synthesis change with this report as its reason.

The hold misses share one cause. Each lane's MAC flops sit behind a clock gate
whose output drives the root of its own subtree over a long net, so lane 0's flops
are clocked up to 1.2 ns after the command channel and the neighbouring lane that
feed them. The per-mode hold repair ran before routing, on placement parasitics,
and no repair has run on the routed database. The same late branches give the clock
slew, port skew and insertion figures, and the own clock check reads 4.04 ns of
insertion and 2.03 ns of skew. The fix belongs in the tree stage (clock gates placed
next to their subtree's centre, and the gated subtrees balanced against the free
ones), followed by a hold ECO on the routed database.

The clock nets that break the antenna rule were routed without diodes, because
antenna repair at global routing reaches only signal nets. The SRAM pin slew and
capacitance come from nets that repair at global routing did not buffer: the SRAM
pins' own limits (0.6 ns, 64 fF) are tighter than the flow's 0.75 ns target.

The project's own scripts on the same database (``scripts/own_checks.sh``)::

    reset_xcheck                 pass
    scan_shift_sim chains 8 failing 0 ok
    scan_chain_balance_pct 0.17 (lengths 573 to 574) ok
    scan_wirelength_pct 6.41 (routed, scan 241.8 mm of 3772.0 mm) MISS
    clock_insertion_ns 4.036 ns MISS
    clock_skew_ns 2.028 ns MISS
    hold_buffer_area_pct 2.23 % ok
    ir_scan_shift_VDD_pct 1.222 % ok
    ir_mbist_VDD_pct 2.001 % MISS
    ir_mbist_VSS_pct 1.487 % ok
    utilization_pct 54.3 % ok

Not run: an ECO round on the routed database, the strict antenna deck of the kit on
the GDS, and the hand-off views other than the GDS, the netlist, the DEF and the
SPEF.
