Release 1.0
===========

Release 1.0 is the database of the release run: ``make signoff`` once on a clean clone of
commit 93704d5 with an empty build folder and ``THREADS=14`` (build folder ``runD``),
from 18:42 to 20:50 on 2026-12-23. Commit 93704d5 holds the flow of 5318f3c, the closing
run of round three (``runC``), and the hand-off views that ``runC`` wrote. The design had
not reached ``SIGNOFF PASS``, so this is the plain run, not ``signoff run --release``, and
**release 1.0 is not signed off**.

Verdict
-------

The last line of the sign-off run::

    SIGNOFF FAIL bobbinet (not signed off): 20 passed; failed: grid, ir, rebuilt, goals,
    record; open: antenna, drc, slack, clocks, electrical; not applicable: lock, frozen,
    levels, faults

Grid, IR, rebuilt, goals and record passed every item of their own and failed only on
their pending rows, which the rows of round three had left in (``nothing fails under the
pending row ...: remove the row``); they are removed now. The open checks, with their
report lines:

- ``slack``: setup -1.0475 ns in func, mbist and jtag at slow,
  ``u_core.u_coef_bank_2.u_macro/A_DOUT[11]`` to ``u_core.g_lane[0].u_lane.access_half[11]``,
  420 of 12,891 endpoints; hold -0.55942 ns at slow, -0.52441 at typical and -0.47448 at
  fast in func and jtag, ``u_core.u_hysteresis_inverter.state_read_addr[0]`` to
  ``u_core.u_hyst_state_1.u_macro/B_ADDR[0]``; -0.306 to -0.387 ns in the scan modes and
  mbist, to ``u_core.u_hyst_state_1.u_macro/A_BIST_ADDR[7]``.
- ``clocks``: slew 302.36 ps at typical (at most 150) at
  ``u_core.u_rx_buffer.expect_issue/CLK``, 26 of 4,869 pins, in every mode.
- ``electrical``: 10 SRAM data outputs over 64 fF at slow (worst
  ``u_core.u_coef_bank_7.u_macro/A_DOUT[50]``, 126.4 fF), 2 SRAM inputs over their slew
  limit (``u_core.u_hyst_state_0.u_macro/B_ADDR[5]``, 0.7242 ns against 0.5952).
- ``antenna``: 32 nets, worst ratio 438.20 on Metal3 at
  ``u_core.g_lane[3].u_lane.product[4]/D``.
- ``drc``: 1 TM1.b marker (TopMetal1 space 1.64 um) at (2210.65, 365.72); 863 rules run.

Figures of the run (``runs/signoff.csv``): 34,379 cells after synthesis, cell area
772,053 um2, core 3,415,880 um2, die 6,760,000 um2, wire 3,661.6 mm, power 37.26 mW at
the workload (typical corner, an estimate), IR drop 0.123% on VDD and 0.132% on VSS at the
workload.

Own checks
----------

From the same ``make signoff`` (``scripts/own_checks.sh``):

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - check
     - figure
     - result
   * - four-state reset
     - 0 unknown samples (RTL, four-state)
     - pass
   * - scan shift on the final netlist
     - 8 chains, 0 cells and 0 output bits wrong
     - pass
   * - chains
     - 8 chains of 600 to 601 flops (0.17%), 4 lockups, order as stitched; scan wire
       5.91% of routed signal wire (217.9 of 3,684.5 mm) against 5%
     - miss (scan wire)
   * - clock tree, slow, extracted
     - insertion 3.779 ns against 3.5, skew 1.253 ns against 0.6
     - miss
   * - hold buffers
     - 3.43% of cell area against 10%
     - pass
   * - IR in scan shift (typical, estimate)
     - 0.789% VDD, 0.610% VSS against 2%
     - pass
   * - IR in MBIST (typical, estimate)
     - 1.221% VDD, 0.888% VSS against 2%
     - pass
   * - floorplan
     - die 2,600 x 2,600 um, core 1,848.00 x 1,848.42 um, 54.5% at placement
     - pass

Hand-off views
--------------

``make handoff`` wrote these views from that database. The GDS, netlists and SPEF are
built, not committed. The LEF, Liberty, SDC and chain order files under ``handoff/`` were
committed from ``runC``, and the release run's rebuilt check found each equal to the one
it built (``equals``, ``0 entries differ``). The netlists and the SPEF of the release run
also have the sha256 that ``runC``'s had. The GDS differs from ``runC``'s, since the GDS
writer puts the time of writing into the library and cell headers
(``BGNLIB (2026, 12, 23, 19, 51, 22, ...)`` in this one), so its sha256 names this build
only.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - view
     - sha256
   * - ``bobbinet.gds``
     - ``cf507378149815d604f05850b3b58428b6d6700c8d232955d0e364e40e7bdff4``
   * - ``bobbinet.v``
     - ``d8e8cd493d7bedc35b7de853626a36bbac293bdb6160c53502aaf99ed10322f9``
   * - ``bobbinet_lvs.v``
     - ``0688be728cab0e196a70288dc78ea11b8b57e10ff61b374786f588904b5968e5``
   * - ``bobbinet_fast_1p32V_m40C.spef``
     - ``089e5cf6aa9e8b573d400f9e491ceb09f2b07376d7d9f0807a15257e97879f43``
   * - ``bobbinet_slow_1p08V_125C.spef``
     - ``b83ba0d72e94011e6829960773e45d25d0340ef95a441a219ea1813c09b73db7``
   * - ``bobbinet_typ_1p20V_25C.spef``
     - ``3e3957910a3e88b611e7e97cbb6df08bd2b0000454dcccfb3f7cd38a3151e9c5``
   * - ``bobbinet.lef``
     - ``0af51d37bb26972d65ab631bf8221f83c98269d6463fa6138a3552a16b5366aa``
   * - ``bobbinet_fast_1p32V_m40C.lib``
     - ``34056229c327b2f55c5667a0e9370a1b46021048dda87f3852e1093cd99ff57e``
   * - ``bobbinet_slow_1p08V_125C.lib``
     - ``950e99d87c3b6220fd13fcef890f1d94ebdb6339a45e30a7d3eaaf7613023918``
   * - ``bobbinet_typ_1p20V_25C.lib``
     - ``0803920e6e8025941056fd7304ec2a8d7ec4c17572939294193b051c7c0df5ae``
   * - ``bobbinet_func.sdc``
     - ``f4f03dac57b89a47ff3cb393697d3033faf64a7842f9b9e8921d87e0381f4e2e``
   * - ``bobbinet_jtag.sdc``
     - ``f0882760d97d13428fd8bb8ca6c0448d37370e42dd7f35c278884da52e1b110a``
   * - ``bobbinet_mbist.sdc``
     - ``b95939ae3a262273b60891f7b8454dac51a72187317d7f25b634aff80ba58794``
   * - ``bobbinet_scan_capture.sdc``
     - ``53538a31edff60ef01443b9cbe3183c526e63f99ed504a9d4e6be68ae65f8655``
   * - ``bobbinet_scan_shift.sdc``
     - ``3aa18bbd2d32f1b1ff1b34cd08b1607e3998e3bd156d331146941041f1e3181b``
   * - ``bobbinet_scan_transition.sdc``
     - ``753a6661558d294fb7aaec4e318b5c45454037f2c7c0a158860f07c55391858c``
   * - ``bobbinet_scan_chains.txt``
     - ``9a99e1bcf892f23520ec5e0ed9477c625315ac9749332815b2ddd7fec64c3a75``
