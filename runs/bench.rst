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

Coverage reached 98.2% of lines and 95.4% of branches. The first mutant run caught
26 of 30 in the general draw (86.7%, bar 85%) and 18 of 20 in control logic (90%,
bar 70%). Directed checks then went into the ``spi`` run: a 64-word read of row 11
(lane 3's first bank) during checked traffic, and directed frames with
``HYST_SHIFT`` 1 that put the hysteresis output just below saturation. The ``bist``
run also runs a second BIST after the ``rst_n`` during BIST. The same draw then
gave 27 of 30 (90%) and 19 of 20 (95%). The survivors and why no test at the pins
catches them:

- ``sram_1p_512x64``: the collar's ``check_issue`` flop without its reset. The core
  reset acts on clock edges and lasts at least a cycle, and the first edge inside it
  overwrites the stale value, so only a reset shorter than a clock period could show
  it, which the interface does not allow.
- ``mbist_controller``: ``start_event`` stuck at 1 in the fail logic. It only clears
  ``fail`` while idle, which shows only after a BIST run that fails, and a macro
  fault cannot be caused from the pins.
- ``spi_target``: the clock of the ``armed`` flop inverted. Its D input is its own
  output and only its asynchronous set and reset change it.
- ``clock_gate``: a lane's test enable stuck at 1. This keeps the lane clock
  running, which costs power and changes no result.

Not run yet: gate-level simulation of the synthesized and final netlists.
