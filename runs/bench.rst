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

On 23 December 2026 the ``workload`` run gained a check of the frame period. It counts the
whole core cycles between the first and the last of its six bursts and fails when the
period is above 16,384 / ``LANES``, the bound that the sign-off goal puts on
``frame_cycles`` times ``LANES``. The latency limit (``P + 250`` for every delivered frame,
in every run) and the BIST limit (20,000 core cycles, in the ``bist`` run) were already
checked in the bench, so CI holds all three without the goals. In a scratch copy of the
bench with the three bounds set below the measured figures, ``workload`` failed on the
frame period and the latency and ``bist`` on the BIST time. ``signoff run
signoff/bobbinet.toml --only lock,design,bench -j 2 --out build/h_bench/so_bench`` then
passed all eight runs with ``frame_cycles`` 4096, ``latency_cycles`` 4155 and ``bist_cycles``
15423. ``--only coverage`` (``build/h_bench/so_cov``) gave 98.2% of lines and 95.4% of
branches, and ``--only mutants`` (``build/h_bench/so_mut``) caught 27 of 30 and 19 of 20 with
the same four survivors as before.

The BIST fail path still has no run in the bench. A fault in one macro can only be made by
forcing a net inside the design, which the sign-off's bench rules do not allow (its
``design`` check counts the places where the bench reaches inside the design), and
``gatesim`` runs the same bench on flat netlists where the instance path does not exist. We
therefore ran the fault case as a scratch build outside the repository
(``build/h_bench/scratch_fault``). Bit 17 of ``A_DOUT`` of ``u_coef_bank_4``, which only
phase 2 reads, was forced to 0 for one BIST run. The TAP then read done 1, pass 0 and only
fail bit 4 set, the result held while the chip was idle, and ``STATUS`` showed done without
pass. The next run, with the force released, read pass with every fail bit clear, and a frame
came out after the light set-up. A stuck bit on each of the 14 macros, and on both read ports
of the two-port macros, set exactly the fail bit that the interface specification gives for
it. With the ``start_event`` mutant written into ``mbist_controller`` by hand, the fault case
failed while ``bist`` still passed, so that survivor stays until the fault case runs among the
sign-off's benches.
