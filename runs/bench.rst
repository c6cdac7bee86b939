Testbench, coverage and mutants
===============================

The testbench (``bobbinet_tb``) has eight runs, named by their plusargs in
design.json. We ran ``signoff run signoff/bobbinet.toml --only bench`` and then
``--only mutants,coverage`` at commit c447b30 with ``LANES`` = 4.

.. list-table::
   :header-rows: 1

   * - run
     - covers
     - result
   * - ``workload``
     - dense random matrix, weights and creep coefficients loaded over SPI, frames at the maximum rate, every drive code checked against the model
     - pass
   * - ``rates``
     - host slightly fast, slightly slow and too fast, minimum gaps at the maximum rate, drop pattern against the model
     - pass
   * - ``resets``
     - each reset alone in mid-traffic, minimum lengths, access right after each reset
     - pass
   * - ``crossings``
     - resets in each cycle of a transfer between clocks
     - pass
   * - ``spi``
     - aborted transfers, CSn at each bit, rst_n in mid-burst, accesses during traffic
     - pass
   * - ``jtag``
     - IDCODE, BYPASS, SCAN, with ``trst_n`` held high throughout
     - pass
   * - ``clear``
     - a frame sent during the clear, clear during traffic
     - pass
   * - ``bist``
     - BIST over the TAP, also started in mid-traffic, recovery afterwards
     - pass

The figures printed: ``lanes`` 4, ``frame_cycles`` 4096, ``latency_cycles`` 4155,
``bist_cycles`` 15423. The eight runs take 46 s in sign-off's build and about 19 s
of simulation.

Coverage reached 98.2% of lines and 95.4% of branches. Mutants: 26 of 30 caught in
the general draw (86.7%, bar 85%) and 18 of 20 in control logic (90%, bar 70%). The
survivors, each of which still needs a better test:

- ``sram_1p_512x64``: the collar's ``check_issue`` flop without its reset. A BIST
  run started right after a reset in mid-run would show it.
- ``hysteresis_inverter``: bit 5 of the saturation constant in
  ``v_shifted[15:0] == 16'h7fff``. Needs a weighted sum that lands exactly on that
  pattern.
- ``spi_target``: the clock of the ``armed`` flop inverted. Its D input is its own
  output, so no test at the pins can see this change.
- ``clock_gate``: a lane's test enable stuck at 1. This only keeps the clock
  running, which no functional test can see.
- ``mbist_controller``: ``start_event`` stuck at 1 in the fail logic. Needs a BIST
  run with a failing macro, which the pins cannot cause.
- ``mac_lane``: ``capture`` stuck at 1 for ``coef_word`` in lane 3. Needs an SPI
  read of a lane 3 coefficient between two bank reads of a sweep.

Not run yet: gate-level simulation of the synthesized and final netlists.
