Bobbinet-DMC design review
==========================

The plan was reviewed before design work by three independent passes that read only the
requirements and the plan. Each pass worked concrete cases through it, and each fault below
was shown with a failing case. A second reading of the plan later found five more cases
(R12 to R16). The plan and the specification carry every fix listed here. The failing cases
are given as they were shown on the plan, at 8 lanes, while the fixes give the figures of the
design as built with 4 lanes.

Bench runs are named as in ``design.json`` and started with ``+test=NAME``. Sign-off runs
are named by mode (``func``, ``scan_shift``, ``scan_capture``, ``scan_transition``,
``mbist``, ``jtag``) and corner. A run or script marked planned does not exist yet or needs
the routed database.

.. list-table::
   :header-rows: 1
   :widths: 5 27 9 30 29

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A frame that arrives during a sweep waits in the free half. With frames every 2,000
       cycles, or a host 100 ppm fast, the wait grows until the latency reaches about 3,900
       cycles against 2,298.
     - serious
     - At most one waiting frame. A frame whose sweep cannot start within
       ``START_MARGIN = 250 - 47 - 4*LANES`` cycles of its ready event (187 at 4 lanes) is
       dropped and counted. The interface states the maximum frame rate.
     - Bench ``rates`` (host slightly slow, slightly fast and too fast, with the wait and
       latency of every delivered frame and the overrun count). Bench ``workload`` (worst
       latency 4,155 cycles against 4,346).
   * - R2
     - ``BIST_EN`` rises mid-sweep with ``MEN`` = 1. The datasheet forbids any operation a
       cycle either side of a ``BIST_EN`` change, and the macro switches its clock on that
       pin. Neither STA nor the model flags it.
     - serious
     - Fixed entry and exit order: halt the data path, hold the receiver in reset
       asynchronously, all ``MEN`` and ``BIST_MEN`` low a cycle either side of the change.
     - Assertion of the rule in every memory wrapper, active in every bench run. Bench
       ``bist`` with a start in mid-traffic. BIST on the final netlist in the sign-off
       netlist simulation (planned).
   * - R3
     - CSn is sampled only by SCLK, which stops when CSn rises. A transfer aborted after 10
       bits misaligns every later one, and an SCLK-clocked reset synchronizer loses the
       first bits after reset.
     - serious
     - CSn high resets the SPI framing asynchronously, ``rst_n`` reaches the SPI domain
       asynchronously, and the request is raised on the last rising edge and survives CSn.
     - Bench ``spi`` (transfer aborted at edge 10 and then a good one, CSn high after each
       edge of a write and of a read). Bench ``resets`` (burst cut by CSn, read after the
       minimum CSn high time, access 20 ns after ``rst_n``). Bench ``crossings`` (``rst_n``
       in each core cycle after an SPI request).
   * - R4
     - The TAP was reset only by ``trst_n``. With ``trst_n`` pulled high and TCK idle, the
       IR and the BIST start bit power up random, and a spurious BIST erases all 14
       memories. In four-state simulation every ``BIST_EN`` is X.
     - serious
     - The TAP is reset by ``trst_n`` or ``rst_n``, and ``trst_n`` is held low in the scan
       modes.
     - Bench ``jtag`` (``trst_n`` held high for the whole run, ``IDCODE`` selected and no
       BIST status after ``rst_n`` alone). Four-state simulation with ``rst_n`` alone
       (``scripts/reset_xcheck.sh``).
   * - R5
     - The middle band held 1,801 um of macros and halos in a 1,902 um core, leaving no room
       for the control logic, and 100 um channels put four lanes at 81%.
     - serious
     - Three two-row macro groups, each facing its own logic channel, with the buffers in a
       strip by their pads. The stack fills the 1,845 um core, and the rows it leaves go to
       the channels in proportion to their logic (108 um for each lane channel of two
       lanes, 191 um for hysteresis and creep), with the rest in the columns at their ends.
     - ``scripts/check_floorplan.py`` on the placed design in CI and in the closing run
       (no cells or rows in the keep-outs, macro orientation, starting utilization 54.0%
       by the floorplan report). Global routing with no overflow, after corridors between
       the macro pairs (runs/routing.rst), in the closing run of round six (``runJ``, commit
       13d3c6e), whose views are release 1.1's, and in round nine's clean run (``runP``,
       commit 88cf7aa, runs/closure.rst).
   * - R6
     - All 14 macros under March C- at once draw about 3.7 times the functional SRAM power,
       and no IR case covered it. TopMetal1 and TopMetal2 directions were reversed, so
       TopMetal1 could not cross the rails.
     - serious
     - BIST in three phases of at most eight macros, MBIST added to the IR script, TopMetal1
       vertical and TopMetal2 horizontal. At 4 lanes a phase still draws up to 2.7 times a
       frame's SRAM power (estimate), so the IR script decides.
     - Bench ``bist`` (``FIGURE bist_cycles`` 15,423 against 20,000). IR script in MBIST
       mode (``scripts/ir_modes.tcl``, 1.170% on VDD in round nine's clean run,
       ``runP``, 1.182% in the closing run of round six, ``runJ``, after 2.00% in the
       first full pass). Sign-off grid and IR checks (both pass in ``runJ`` and ``runP``).
   * - R7
     - Scan-in and scan-enable hold into ``clk_core`` flops misses by 0.7 to 1.2 ns at the
       fast corner, unseen by the hold repair, whose constraints treat those pins as
       ``clk_rx`` inputs.
     - moderate
     - The flow's own constraints give the scan pins a zero minimum delay against
       ``clk_core`` and ``clk_spi`` as well, so the hold repair sees those paths.
     - Sign-off ``scan_shift`` and ``scan_transition`` at the fast corner. In round
       sixteen's run (``runW``) every mode passes hold at every corner, after a second hold
       round on the extraction of the ECO's routing (runs/closure.rst, round sixteen).
   * - R8
     - Link-out words launched between ``tx_clk`` rises miss setup by 0.47 ns, and launched
       on the same edge miss hold by 0.4 to 0.7 ns at fast. The pad needs 4.1 to 4.4 ns
       into 10 pF at slow, not 3.8.
     - moderate
     - Launch on the ``clk_core`` edge that raises ``tx_clk``, with at least 0.6 ns of delay
       after the output registers at fast. Budgets from the pad Liberty.
     - Sign-off ``func`` port budgets at slow and fast, which pass in the first full run
       with six delay cells ahead of each link-out pad (runs/routing.rst), and in the
       closing runs of round four (``runE``, worst port path +3.18 ns setup at slow and
       +0.09 ns hold at fast), round five (``runH``), round six (``runJ``) and round nine
       (``runP``, worst link-out path +4.28 ns setup at slow and +0.27 ns hold at fast). Assertion in
       ``output_stage`` that a word changes only on an edge that raises ``tx_clk``, active
       in every bench run.
   * - R9
     - A half was freed only at the end of the sweep, so a frame sent right after the next
       one found no free half and was dropped at a legal average rate.
     - moderate
     - Release the half when the sweep starts its last pass. At 4 lanes word ``k`` is read
       at ``E_{3969+k}`` and cannot be rewritten before about ``E_{3978+2k}``.
     - Bench ``rates`` (minimum gaps and back-to-back frames at the maximum rate). Bench
       ``crossings`` (a frame on the ``rx_clk`` cycle after the last word of the one before,
       also after ``rst_n`` around a half release).
   * - R10
     - Hysteresis and creep states are read before anything writes them after power-up, so
       their X never clears in four-state simulation.
     - moderate
     - A clear after every ``rst_n`` release, with ``sts_ready`` low and frames refused
       until it ends.
     - Bench ``clear`` (a frame wholly inside a clear counts nothing, a frame that runs out
       of a clear counts link errors). Bench ``resets`` (a frame sent straight after
       ``rst_n`` is refused). Four-state simulation (``scripts/reset_xcheck.sh``, which
       covers the pins; the states themselves are seen through the drive codes).
   * - R11
     - With a cleared matrix the sustained run multiplies zeros, so the power and IR checks
       see far less than full-frame power. Loading the SRAM models from the bench is not
       allowed.
     - moderate
     - The workload run loads a dense random matrix, weights and creep coefficients over
       SPI bursts, and its power window starts after loading.
     - Bench ``workload`` (``FIGURE workload_start_ns`` marks the window). Activity window
       of the sign-off power report (planned).
   * - R12
     - In scan capture the tester pulsed all three functional clocks together. The frame
       toggle launched by an early ``clk_rx`` flop reaches the core synchronizer before its
       late ``clk_core`` edge, so the pattern's expected value is wrong. The SPI holding
       register has the same race. Constraints with asynchronous clocks hide it.
     - serious
     - Exactly one functional clock is pulsed in each capture cycle. The ``scan_capture``
       constraints bound paths between domains to 40 ns with no hold check, with that rule
       as the reason. The test note states the rule.
     - Sign-off ``scan_capture`` at slow and fast in the closing run of round six
       (``runJ``) and in round nine's clean run (``runP``). It times the bounded paths,
       which pass in both. In ``runP`` the mode misses hold at fast and typical on paths
       inside ``clk_core``, as every mode does (runs/closure.rst, round nine). The test
       note states the rule (Capture).
   * - R13
     - ``rst_n`` asserted asynchronously while an SPI write to a coefficient is at the macro
       pins can reach the address flops before a clock edge and the enables after it, so the
       write lands at a wrong word and stored cells can be disturbed. Frames then use a wrong
       coefficient with no error shown.
     - serious
     - ``reset_control`` synchronizes the assertion to ``clk_core``. A flop outside the
       asynchronous reset forces every ``MEN`` and ``BIST_MEN`` low, and the core logic is
       reset one cycle later.
     - Bench ``crossings`` (``rst_n`` in each of 12 core cycles after an SPI write request,
       with the neighbouring coefficients read back). Bench ``resets`` (``rst_n`` at its
       minimum length in a coefficient burst). Sign-off crossing check of ``rst_n`` into
       ``reset_control`` (passes on the synthesized netlist).
   * - R14
     - ``rst_n`` released while CSn is low in a long burst restarts the bit counter mid-word,
       so data bits are decoded as a command and address and later bits are written to an
       arbitrary address.
     - serious
     - An ``armed`` flag in ``spi_target``, cleared by ``rst_n`` and set by CSn high, holds
       the SPI framing in reset until the next CSn assertion.
     - Bench ``spi`` (``rst_n`` in the middle of a 48-word burst, the rest ignored). Bench
       ``resets`` (``rst_n`` at its minimum length during a burst, alone and with
       ``trst_n``).
   * - R15
     - BIST entry reset the receiver's frame toggle but only halted the sequencer. After one
       frame the sequencer saw a toggle edge at exit and swept a frame that never arrived,
       and a sweep halted at entry resumed on memories that BIST had overwritten.
     - serious
     - BIST exit runs the full clear, which resets the sequencer, the data path and both
       sides of the hand-over with ``sts_ready`` low.
     - Bench ``bist`` (one frame first, so the toggles stand at 1, then BIST from idle with
       no burst after the exit, then BIST started in mid-traffic with the traffic checked
       afterwards).
   * - R16
     - Scan enable was held constant in both scan modes, so its transitions were never timed.
       The functional constraints treat it as an asynchronous ``clk_rx`` input, so the hold
       repair of its paths is never checked with extracted parasitics, and a late core flop
       can load functional data on the last shift edge.
     - moderate
     - A sign-off mode ``scan_transition`` leaves scan enable free with its 0 to 16 ns input
       delay and times both transitions into every scan flop and clock gate. ``scan_shift``
       and ``scan_capture`` still hold it.
     - Sign-off ``scan_transition`` at slow and fast in the closing run of round six
       (``runJ``), where setup and hold passed at every corner, and in round nine's clean
       run (``runP``), where both transitions are timed, setup passes, and hold misses at
       fast by up to 0.100 ns on 45 endpoints, three of them from the scan enable
       (-0.030 ns). Open, in signoff/pending (runs/closure.rst, round nine).
