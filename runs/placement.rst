Placed timing of clk_core
=========================

The target for this stage is a placed worst slack on every clock within 5% of its
period, which for ``clk_core`` (8.333 ns) is -0.42 ns. The other clocks met it from
the first run. All runs below are ``make place`` on the full design at 4 lanes.

First placement
---------------

The first run ended at -2.475 ns (TNS -99.8 ns). The worst path ran from a lane's
``mul_b`` register to ``low_product``, a 16x8 partial product, and carried 60
``rebuffer`` cells in a row between two gates::

     1    0.01    0.06    0.12    9.09 ^ rebuffer5688/X (sg13g2_buf_1)
     1    0.08    1.01    0.85    9.95 ^ _47802_/X (sg13g2_xor2_1)
                                 -2.47   slack (VIOLATED)

``repair_timing`` builds these chains on side paths and then gives up on them. The
detailed placement stage now removes every rebuffer that is fed by another one and
sizes again without buffering. That gave -1.175 ns (TNS -14.7 ns).

Adders
------

The paths that remained were long carry chains: ``product`` to ``group_sum`` in the
hysteresis inverter (the sum of four 32-bit products) and the lane partial
products, both with 40 or more gates in series, mostly ``nand3`` links of a ripple
carry. Two causes were found in the synthesis script. The multipliers were built as
plain arrays, and the Kogge-Stone carry map was handed to the first half of
``synth`` only, while carry cells are mapped in the ``fine`` half, so it was never
used. Booth recoding alone reached -1.143 ns. With the carry map moved to the fine
pass as well, and with a flow-only slew target of 0.75 ns so that repair buffers the
long single-gate nets across the channels (one had 0.13 pF and 1.7 ns of slew),
the run reached -0.163 ns with a TNS of -0.25 ns::

    clock      period_ns     wns_ns       tns_ns
    clk_core       8.333     -0.163       -0.253
    clk_rx        16.667      4.357        0.000
    clk_tx        16.666      1.922        0.000
    clk_spi       40.000     13.397        0.000
    clk_tck       50.000     22.500        0.000

.. list-table::
   :header-rows: 1

   * - run
     - cells
     - clk_core WNS (ns)
     - clk_core TNS (ns)
   * - first placement
     - 34,339
     - -2.475
     - -99.8
   * - rebuffer chains removed
     - 34,339
     - -1.175
     - -14.7
   * - Booth multipliers
     - 31,450
     - -1.143
     - -19.0
   * - carry map in the fine pass, 0.75 ns slew target
     - 35,221
     - -0.163
     - -0.25

The worst paths left are lane partial products (``mul_b`` to ``high_product``).
Timing-driven global placement is off, because it stops on an OpenSTA assertion
(``RequiredCmp::requiredsSave``) at 1 and at 8 threads.

The floorplan of this run: die 2,610 um square, core 1,844.16 x 1,844.64 um,
starting utilization 53.9% (``scripts/check_floorplan.py`` passes), lane channels
108 um and the hysteresis channel 191.2 um between macro edges. Run times: Yosys
57 s, global placement 66 s, detailed placement with repair 130 s.

Not checked at this stage: hold, the clock tree, routing and congestion, and the
channel density map. The lane channels hold about as much logic as they have room
for, so logic spills into the end columns, which global routing will have to show
is routable.
