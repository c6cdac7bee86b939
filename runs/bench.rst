Testbench, coverage and mutants
===============================

The testbench (``bobbinet_tb``) has twelve runs, named by their plusargs in
design.json. The first eight are described here and the last four under "Runs at the
hand-over and TAP edges" below. We ran ``signoff run signoff/bobbinet.toml --only bench`` and then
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
   * - ``releases``
     - both buffer halves released while ``rx_clk`` is stopped, after a gapped frame and after
       a back-to-back pair, and the same pair near 10 MHz
     - pass
   * - ``sweep_cut``
     - ``CONTROL.clear`` and a BIST start stepped across the first cycles of a sweep
     - pass
   * - ``bist_stopped_tck``
     - a BIST run with ``tck`` held low from Update-DR until the run and its clear are over
     - pass
   * - ``row_shift_write``
     - ``ROW_SHIFT`` written during frames, stepped across the operator groups of one actuator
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
  fault cannot be caused from the pins. The BIST fault bench below now catches it.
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

BIST fault bench
----------------

A fault in one macro can only be made by forcing a net inside the design, which the main
bench may not do, and ``gatesim`` runs the main bench on flat netlists. The BIST fail path
therefore has its own bench, ``bist_fault_tb`` (``tb/bist_fault_tb.sv``), which
signoff/bobbinet.toml names as an ``[[extra_bench]]``. It counts for coverage and mutants
but not at a release. The ``bench`` check runs only ``bobbinet_tb``, and the ``design``
check counted its eight runs and no place where it reaches inside the design. Both tops
include ``tb/bench_chip.sv`` (pins, clocks, scoreboard and reporting, moved out of
``tb/bobbinet_tb.sv`` unchanged) together with ``tb/bench_host.sv`` and
``tb/bench_tests.sv``, so the fault runs use the same start-up, TAP and BIST steps as the
``bist`` run. Each fault run simulates 419 us in under a second.

A run forces one data bit of one macro read port to 0 for one BIST run and expects done,
no pass and exactly that macro's fail bit. The same value must still be read after 1,000
idle cycles and in the capture of the next start, and ``STATUS`` must show done without
pass. The clean run that follows must read busy alone while it runs, then pass with every
fail bit clear, and a frame must come out after the light set-up. Mutant runs simulate a
flattened netlist in which the macro is one instance with an escaped name
(``\u_core.u_coef_bank_4.u_macro``), so the stuck bit cannot be reached by path. A probe is
bound instead into every macro of the types ``RM_IHPSG13_1P_512x64_c2_bm_bist`` and
``RM_IHPSG13_2P_512x32_c2_bm_bist``, and only the probe whose ``%m`` matches the chosen
macro forces the bit. ``%m`` reads the same in both forms.

.. list-table::
   :header-rows: 1

   * - run
     - stuck bit
     - BIST phase
     - faulty run reads
     - result
   * - ``test=bist_fault,seed=9``
     - ``u_coef_bank_4``, ``A_DOUT[17]``
     - 2
     - 0x00082 (fail bit 4)
     - pass
   * - ``test=bist_fault,seed=10,macro=u_hyst_state_1,port=B,bit=30``
     - ``u_hyst_state_1``, ``B_DOUT[30]`` (read in pass A)
     - 1
     - 0x02002 (fail bit 10)
     - pass

``signoff run signoff/bobbinet.toml --only lock,design,bench -j 2 --out
build/h_fault/so_bench`` passed all three checks, with the eight runs of ``bobbinet_tb`` and
the same figures as before. ``--only coverage`` (``build/h_fault/so_cov``) gave 98.6% of
lines (1,226 of 1,244) and 95.8% of branches (521 of 544) with both benches, against 98.2%
and 95.4% for the main bench alone, which is what binds at a release. ``--only mutants``
(``build/h_fault/so_mut``) now catches the ``start_event`` mutant of the fail logic (number
90, in the ``u_hyst_state_1`` run), where the faulty run reads fail 0 with pass 0. The
general draw is still 27 of 30 (90%) with the other three survivors listed above, and the control
draw is 20 of 20 (100%), or 19 of 20 (95%) for the main bench alone.

The fault runs were also seen to fail. In a scratch copy that expects fail bit 5 for
``u_coef_bank_4``, the seed 9 run ended in BENCH FAIL with three errors on the BIST register.
A macro without a probe (``+macro=u_creep_memory``) fails because no probe takes the fault.
With the ``start_event`` mutant written into a scratch copy of ``mbist_controller`` by hand,
both runs failed. Earlier scratch builds of the same case (``build/h_bench/scratch_sweep``)
put a stuck bit on each of the 14 macros and on both read ports of the two-port macros, and
each set exactly the fail bit that the interface specification gives for it. The fault bench
has not been run on the synthesized or final netlist, which ``gatesim`` leaves to the main
bench.

Runs at the hand-over and TAP edges
-----------------------------------

Four runs and one four-state case came in with the RTL changes of 25 December, one
for each defect that they mend, each first seen to fail on the RTL before the change
(3070096) and to pass after it. ``signoff run signoff/bobbinet.toml --only design,bench``
on a copy of the head with the old RTL and crossing file (``oldrtl_bench``) gave:

.. code-block:: text

   fail run/test=releases,seed=9: BENCH FAIL (20 errors), after: ERROR at 377656.3 ns: rates
     gapped_stop: frame 2 dropped, but it would have waited only 0.0 cycles against a margin of 187
   fail run/test=sweep_cut,seed=10,rx_period_ns=16.666: %Error: mac_lane.sv:309: Assertion failed
     in bobbinet_tb.dut.u_core.g_lane[2].u_lane: mac_lane: pipeline busy with its clock gated off
   fail run/test=bist_stopped_tck,seed=11: BENCH FAIL (6 errors), after: ERROR at 147803.7 ns:
     poll 1 after a BIST run with TCK stopped: BIST register 00001, expected 00006
   fail run/test=row_shift_write,seed=12: BENCH FAIL (17 errors), after: ERROR at 1583105.2 ns:
     frame 0 came out with 1 wrong drive codes, first code 13 is 6169, expected 69ba or 4a29

and ``scripts/reset_xcheck.sh`` on the same copy ended with ``reset_skew_tb: 1 of 20 cases
failed`` (case 11: ``req_addr`` reset 0.4 ns before the copy edge, the rest 0.3 ns after it,
coefficient 0x0000 read 0xBEEF). On the head every run passes (``fn1``).

- ``releases`` stops ``rx_clk`` for three frame periods 12 edges after a frame's word 127,
  so that both halves are released while the receiver takes no sample, and then expects
  every later frame delivered and ``OVERRUN_COUNT`` to count only the planned margin drop.
  Its second part restarts with two edges before the next start of frame, the least that
  the interface specification allows, and it also passed with seeds 21 and 22 in a scratch
  copy that used two edges in both parts. The third part runs the back-to-back pair near
  10 MHz over eight rounds whose rx_clk edges move 12.5 ns a round.
- ``sweep_cut`` runs ``rx_clk`` at exactly twice the core period, so that each step moves
  the clear write (by SCLK edge 40) or the BIST update one core cycle against the sweep
  start; exactly one step lands in the first cycle of the sweep. Every step is followed by
  a checked frame.
- ``bist_stopped_tck`` checks ``STATUS`` 0x0031 after the run, BIST register 0x00006 on the
  polls after ``tck`` starts again (the first poll may still read 0x00001 or 0x00000) and
  200 ``tck`` cycles later, and that a further start runs and passes.
- ``row_shift_write`` loads weights on two operators of every group and four thresholds,
  writes ``ROW_SHIFT`` 14 and 15 eight times a frame, each write one core cycle later in the
  next frame, and accepts for each actuator only the code and the states of one of the two
  settings. Two frames after the writes check the states left behind.
- ``tests/cases/reset_skew_tb.sv`` (run by ``scripts/reset_xcheck.sh``, part of ``make
  test``) writes 0xBEEF to coefficient 0x0123 over SPI with ``rst_n`` falling at five points
  around the register file's copy edge, each with every branch early, every branch late,
  ``req_addr`` alone early and the whole holding register early. The early branch is a
  second ``spi_target`` whose reset falls 0.4 ns before the edge and whose outputs are forced
  onto the design's holding flops, so a flop without a reset keeps its value. After each
  reset 0x0000 must read 0x1111 and 0x0123 0x2222 or 0xBEEF. It takes about 14 s.

The bench's twelve runs took 43 s in sign-off's build (``fn1``, at 7e29b5e), against 40 s
that the bench check advises for gatesim and mutants. ``--only
lock,design,bench,coverage,mutants`` passed there: 98.5% of lines and 95.8% of branches with
both benches (98.2% and 95.4% by the main bench alone), 26 of 30 mutants in the general draw
(86.7%, bar 85%) and 20 of 20 in control logic (95% by the main bench alone). The survivors:

- ``sram_1p_512x64`` ``check_issue`` without its reset, the ``armed`` flop's clock inverted
  and a lane clock gate's test enable stuck at 1, as above.
- ``mbist_controller``: ``start_event`` stuck at 0 in the logic of its ``busy`` level. This
  one was caught before the change: the TAP then cleared its pending start only when it saw
  ``busy``. The TAP now reads busy while its start toggle differs from the acknowledge, and
  the acknowledge returns only at the end of the run, so the ``busy`` level adds nothing that
  the pins can see. We found no test at the pins that catches it; the level stays in the TAP's
  busy term as built.

