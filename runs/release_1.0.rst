Release 1.0
===========

Release 1.0 is the database of the release run: ``make signoff`` once on a clean clone of
commit 53f28c4 with an empty build folder and ``THREADS=8`` (build folder ``runI``), from
02:53 to 05:22 on 2026-12-24. Commit 53f28c4 holds the flow of 694d974, the closing
run of round five (``runH``), and the hand-off views that ``runH`` wrote. The design had
not reached ``SIGNOFF PASS``, so this is the plain run, not ``signoff run --release``, and
**release 1.0 is not signed off**.

An earlier release run, of round three (``runD``, commit 93704d5, 2026-12-23), is replaced
by this one; runs/closure.rst keeps its figures.

Verdict
-------

The last line of the sign-off run::

    SIGNOFF OPEN bobbinet (not signed off): 26 passed; open: slack, clocks, electrical;
    not applicable: lock, frozen, levels, faults, record

No check failed; the three open checks fail only on the items that signoff/pending lists
for them. The open checks, with their report lines:

- ``slack``: setup -0.957773 ns in func, mbist and jtag at slow,
  ``u_core.u_coef_bank_2.u_macro/A_DOUT[11]`` to ``u_core.g_lane[0].u_lane.access_half[11]``,
  262 of 12,885 endpoints in func (-42.81 ns in all), 222 in mbist; hold -0.0296 ns at
  fast in every mode, ``u_core.u_hysteresis_inverter.play_state[1][5]`` to the scan input
  of ``u_core.u_hyst_state_0.check_access``, 1 endpoint; setup and hold pass at typical,
  hold passes at slow.
- ``clocks``: slew 253.84 ps at typical (at most 150) at
  ``u_core.u_rx_buffer.expect_issue/CLK``, 25 of 4,869 pins, in every mode; port skew and
  the rest pass.
- ``electrical``: 13 SRAM data outputs over 64 fF at slow (worst
  ``u_core.u_coef_bank_2.u_macro/A_DOUT[12]``, 117.5 fF), 1 SRAM input over its slew
  limit (``u_core.u_rx_buffer.u_macro/A_BIST_MEN``, 1.009 ns against 0.5952).

DRC (no marker), antennas, LVS, IR and the goals pass.

Figures of the run (``runs/signoff.csv``): 34,379 cells after synthesis, cell area
766,232 um2, core 3,415,880 um2, die 6,760,000 um2, wire 3,604.3 mm, power 35.45 mW at
the workload (typical corner, an estimate), IR drop 0.093% on VDD and 0.127% on VSS at the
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
       5.80% of routed signal wire (210.5 of 3,627.9 mm) against 5%
     - miss (scan wire)
   * - clock tree, slow, extracted
     - insertion 3.299 ns against 3.5, skew 0.830 ns against 0.6
     - miss (skew)
   * - hold buffers
     - 2.92% of cell area against 10%
     - pass
   * - IR in scan shift (typical, estimate)
     - 0.789% VDD, 0.583% VSS against 2%
     - pass
   * - IR in MBIST (typical, estimate)
     - 1.174% VDD, 0.913% VSS against 2%
     - pass
   * - floorplan
     - die 2,600 x 2,600 um, core 1,848.00 x 1,848.42 um, 54.5% at placement
     - pass

Hand-off views
--------------

``make handoff`` wrote these views from that database. The GDS, netlists and SPEF are
built, not committed. The LEF, Liberty, SDC and chain order files under ``handoff/``
were committed from ``runH``, and the release run's rebuilt check passed on all eleven.
Every view of the release run, the GDS, netlists and SPEF included, has the sha256 of
``runH``'s, so the figures of ``runH`` (runs/closure.rst, round five) stand for both runs.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - view
     - sha256
   * - ``bobbinet.gds``
     - ``4bef49e49a051d12db46b6f4f6024f1a40a968f8af3714c9f258c2a1b18d18b2``
   * - ``bobbinet.v``
     - ``d23907d94711bd6692e2617c1fb0c411e9d41697b85161c6c210ea0a6f6c3607``
   * - ``bobbinet_lvs.v``
     - ``d844fda863f7e0a6aa0242c47df31048ef25861f360cb18665a46992b77c3ba7``
   * - ``bobbinet_fast_1p32V_m40C.spef``
     - ``d10bcb6eebb88916266f9c72ec4f0dc04f2bf561707a2c902e7d997a360dbf0a``
   * - ``bobbinet_slow_1p08V_125C.spef``
     - ``6a4245bdebdaa64de061bc7cf2717d60b4967e1e228e8958cec2e3133c7380be``
   * - ``bobbinet_typ_1p20V_25C.spef``
     - ``03a3cccc3f3b698f21c3a3e621f8a81f82757a1a59ab8a40395a009fcdad3b52``
   * - ``bobbinet.lef``
     - ``0af51d37bb26972d65ab631bf8221f83c98269d6463fa6138a3552a16b5366aa``
   * - ``bobbinet_fast_1p32V_m40C.lib``
     - ``98e4f55bd33670c86998b5eecb5fac601fc6597b8aac8b6905cfb32e810fed96``
   * - ``bobbinet_slow_1p08V_125C.lib``
     - ``e2b4356bf3708ff15461e90b90c14c245931717c066f619fffe5077b70691e32``
   * - ``bobbinet_typ_1p20V_25C.lib``
     - ``fdfafdd860994ac3abe9d950c368c6b10658d169fe24f2e7495a1eeea402b4d8``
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
     - ``d0abd6b4a9699a82a514f19f64c34991f7e145c7dcc14cfaec99786b0cf5f7b8``
