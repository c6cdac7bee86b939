Release 1.1
===========

Release 1.1 is the database of the release run: ``make signoff`` once on a clean clone of
commit 8d1aa3d with an empty build folder and ``THREADS=8`` (build folder ``runK``), from
05:59 to 08:23 on 2026-12-24. Commit 8d1aa3d holds the flow of 13d3c6e, the closing
run of round six (``runJ``), and the hand-off views that ``runJ`` wrote. The design had
not reached ``SIGNOFF PASS``, so this is the plain run, not ``signoff run --release``, and
**release 1.1 is not signed off**.

Release 1.0, of round five (runs/release_1.0.rst), is replaced by this one.

Verdict
-------

The last line of the sign-off run::

    SIGNOFF OPEN bobbinet (not signed off): 26 passed; open: slack, clocks, electrical;
    not applicable: lock, frozen, levels, faults, record

No check failed; the three open checks fail only on the items that signoff/pending lists
for them. The open checks, with their report lines:

- ``slack``: setup -0.66606 ns in func and jtag at slow,
  ``u_core.u_frame_sequencer.clearing`` to the ``GATE`` pin of
  ``u_core.u_hysteresis_inverter.u_clock_gate.u_cell_clone_12``, 158 of 12,886 endpoints
  in func (-21.41 ns in all); -0.3457 ns in mbist at slow, 72 endpoints; hold -0.018732 ns
  at fast in func and jtag, ``u_core.u_hysteresis_inverter.state_write_addr[4]`` to
  ``u_core.u_hyst_state_1.u_macro/A_ADDR[4]``, 1 endpoint. The three scan modes pass
  setup and hold at every corner; setup and hold pass at typical, hold passes at slow.
- ``clocks``: slew 221.06 ps at typical (at most 150) at
  ``u_core.g_lane[2].u_lane.coef_acc_rdata[9]/CLK``, 38 of 4,869 pins, in every mode;
  port skew and the rest pass.
- ``electrical``: 2 SRAM data outputs over 64 fF at slow
  (``u_core.u_out_buffer.u_macro/B_DOUT[0]`` 90.48 fF,
  ``u_core.u_creep_memory.u_macro/A_DOUT[11]`` 66.15 fF), 1 SRAM input over its slew
  limit (``u_core.u_rx_buffer.u_macro/A_BIST_MEN``, 0.8841 ns against 0.5952).

DRC (no marker), antennas, LVS, IR and the goals pass.

Figures of the run (``runs/signoff.csv``): 34,379 cells after synthesis, cell area
765,114 um2, core 3,415,880 um2, die 6,760,000 um2, wire 3,579.3 mm, power 36.25 mW at
the workload (typical corner, an estimate), IR drop 0.096% on VDD and 0.122% on VSS at the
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
       5.94% of routed signal wire (214.0 of 3,602.2 mm) against 5%
     - miss (scan wire)
   * - clock tree, slow, extracted
     - insertion 3.346 ns against 3.5, skew 0.990 ns against 0.6
     - miss (skew)
   * - hold buffers
     - 2.62% of cell area against 10%
     - pass
   * - IR in scan shift (typical, estimate)
     - 0.789% VDD, 0.628% VSS against 2%
     - pass
   * - IR in MBIST (typical, estimate)
     - 1.182% VDD, 0.917% VSS against 2%
     - pass
   * - floorplan
     - die 2,600 x 2,600 um, core 1,848.00 x 1,848.42 um, 54.5% at placement
     - pass

Hand-off views
--------------

``make handoff`` wrote these views from that database. The GDS, netlists and SPEF are
built, not committed. The LEF, Liberty, SDC and chain order files under ``handoff/``
were committed from ``runJ``, and the release run's rebuilt check passed on all eleven.
Every view of the release run, the GDS, netlists and SPEF included, has the sha256 of
``runJ``'s, so the figures of ``runJ`` (runs/closure.rst, round six) stand for both runs.
The release run's sign-off and own-check lines above are its own and equal ``runJ``'s.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - view
     - sha256
   * - ``bobbinet.gds``
     - ``9098f092ef355e1a31e1e5306d69e7a4d1c4e1c5ff959817421408d0653d6ec1``
   * - ``bobbinet.v``
     - ``a03714b43a48da2a97bb8ec1da51455bd5f32aca1076263e13625f22c628f759``
   * - ``bobbinet_lvs.v``
     - ``d758276be32a11e6b6b918178bbce22f7638a8e51414929d1598a000f7237d2b``
   * - ``bobbinet_fast_1p32V_m40C.spef``
     - ``736799342841fb09cb93abcc3be0936736eb68d12fd5bc2d131a2b88536edfc8``
   * - ``bobbinet_slow_1p08V_125C.spef``
     - ``8ad90661108c6d6f3b12e36fb56cb86dfe0c968b8a3326cfd108a34dd8f2827d``
   * - ``bobbinet_typ_1p20V_25C.spef``
     - ``bd6ed412e957d3a0cf6d5a10db367920857e0edec6a4f12eaaa0ebfeb26a3fb9``
   * - ``bobbinet.lef``
     - ``0af51d37bb26972d65ab631bf8221f83c98269d6463fa6138a3552a16b5366aa``
   * - ``bobbinet_fast_1p32V_m40C.lib``
     - ``ab8469e8a0a958ca4feecc327c6e1480875c0e353ba90514d8eada47d1f94eb1``
   * - ``bobbinet_slow_1p08V_125C.lib``
     - ``cc6b0dce11f32a57d01012341fd9ea471df06a845de73f2f16686ea2c32b86f9``
   * - ``bobbinet_typ_1p20V_25C.lib``
     - ``4f410e295b8e4a6755bf07e69a3cac706059dfa795d9a77437560363fe38d56e``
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
     - ``54ddfece3711b01e926025a1678c2e166bbe951425ef0d90180e7ad8f89bfbed``
