Bobbinet-DMC design review
==========================

The plan was reviewed before design work by three independent passes that read only the
requirements and the plan. Each pass worked concrete cases through it, and each fault below
was shown with a failing case. A second reading of the plan later found five more cases
(R12 to R16). The plan and the specification carry every fix listed here.

Bench runs are named by their plusarg (``+test=...``). Sign-off runs are named by mode and
corner. "Planned" marks a run or script that does not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 5 28 9 30 28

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
     - At most one waiting frame. A frame whose sweep cannot start within ``START_MARGIN``
       (derived from the pipeline depth) is dropped and counted. The interface states the
       maximum frame rate.
     - ``+test=rates`` (host slightly fast, slightly slow and too fast, latency of every
       delivered frame, overrun count), ``+test=workload``
   * - R2
     - ``BIST_EN`` rises mid-sweep with ``MEN`` = 1. The datasheet forbids any operation a
       cycle either side of a ``BIST_EN`` change, and the macro switches its clock on that
       pin. Neither STA nor the model flags it.
     - serious
     - Fixed entry and exit order: halt the data path, hold the receiver in reset
       asynchronously, all ``MEN`` and ``BIST_MEN`` low a cycle either side of the change.
     - Assertion of the rule in every wrapper, ``+test=bist`` with a start in mid-traffic,
       BIST run on the netlist (planned)
   * - R3
     - CSn is sampled only by SCLK, which stops when CSn rises. A transfer aborted after 10
       bits misaligns every later one, and an SCLK-clocked reset synchronizer loses the
       first bits after reset.
     - serious
     - CSn high resets the SPI framing asynchronously, ``rst_n`` reaches the SPI domain
       asynchronously, and the request is raised on the last rising edge and survives CSn.
     - ``+test=spi`` (aborted transfer then a good one, CSn in every bit position, access
       right after CSn), ``+test=resets``
   * - R4
     - The TAP was reset only by ``trst_n``. With ``trst_n`` pulled high and TCK idle, the
       IR and the BIST start bit power up random, and a spurious BIST erases all 14
       memories. In four-state simulation every ``BIST_EN`` is X.
     - serious
     - The TAP is reset by ``trst_n`` or ``rst_n``, and ``trst_n`` is held low in the scan
       modes.
     - ``+test=trst_high``, four-state simulation with ``rst_n`` alone (planned)
   * - R5
     - The middle band held 1,801 um of macros and halos in a 1,902 um core, leaving no room
       for the control logic, and 100 um channels put four lanes at 81%.
     - serious
     - Three two-row macro groups, each facing a 140 um channel, the buffers in a strip by
       their pads, stack 1,853 um.
     - ``scripts/check_floorplan.py`` in CI (planned), placed density map of each channel
       (planned)
   * - R6
     - All 14 macros under March C- at once draw about 3.7 times the functional SRAM power,
       and no IR case covered it. TopMetal1 and TopMetal2 directions were reversed, so
       TopMetal1 could not cross the rails.
     - serious
     - BIST in three phases (15,400 cycles), MBIST added to the IR script, TopMetal1
       vertical and TopMetal2 horizontal.
     - IR script in MBIST mode (planned), ``+test=bist`` (``FIGURE bist_cycles`` under
       20,000), routing layers in ``scripts/check_floorplan.py`` (planned)
   * - R7
     - Scan-in and scan-enable hold into ``clk_core`` flops misses by 0.7 to 1.2 ns at the
       fast corner, unseen by the hold repair, whose constraints treat those pins as
       ``clk_rx`` inputs.
     - moderate
     - After the functional hold repair, read the ``scan_shift`` constraints and repair hold
       again at the fast corner.
     - Sign-off ``scan_shift`` at the fast corner (planned)
   * - R8
     - Link-out words launched between ``tx_clk`` rises miss setup by 0.47 ns, and launched
       on the same edge miss hold by 0.4 to 0.7 ns at fast. The pad needs 4.1 to 4.4 ns
       into 10 pF at slow, not 3.8.
     - moderate
     - Launch on the ``clk_core`` edge that raises ``tx_clk``, with at least 0.6 ns of delay
       after the output registers at fast. Budgets from the pad Liberty.
     - Sign-off ``func`` port budgets at slow and fast (planned)
   * - R9
     - A half was freed only at the end of the sweep, so a frame sent right after the next
       one found no free half and was dropped at a legal average rate.
     - moderate
     - Release the half when the sweep starts its last pass. Word ``k`` is read at 1,920 +
       ``k`` and cannot be rewritten before about 1,926 + 2\ ``k``.
     - ``+test=rates`` with minimum gaps at the maximum rate
   * - R10
     - Hysteresis and creep states are read before anything writes them after power-up, so
       their X never clears in four-state simulation.
     - moderate
     - A clear after every ``rst_n`` release, with ``sts_ready`` low and frames refused
       until it ends.
     - ``+test=clear_frame``, four-state simulation (planned)
   * - R11
     - With a cleared matrix the sustained run multiplies zeros, so the power and IR checks
       see far less than full-frame power. Loading the SRAM models from the bench is not
       allowed.
     - moderate
     - The workload run loads a dense random matrix, weights and creep coefficients over
       SPI bursts, and its power window starts after loading.
     - ``+test=workload``, activity window of the power report in runs/ (planned)
   * - R12
     - In scan capture the tester pulsed all three functional clocks together. The frame
       toggle launched by an early ``clk_rx`` flop reaches the core synchronizer before its
       late ``clk_core`` edge, so the pattern's expected value is wrong. The SPI holding
       register has the same race. Constraints with asynchronous clocks hide it.
     - serious
     - Exactly one functional clock is pulsed in each capture cycle. The ``scan_capture``
       constraints time cross-domain paths for setup at 40 ns and exclude their same-edge
       hold with that reason. The test note states the rule.
     - Sign-off ``scan_capture`` at slow and fast (planned), scan shift simulation
       (planned)
   * - R13
     - ``rst_n`` asserted asynchronously while an SPI write to a coefficient is at the macro
       pins can reach the address flops before a clock edge and the enables after it, so the
       write lands at a wrong word and stored cells can be disturbed. Frames then use a wrong
       coefficient with no error shown.
     - serious
     - Reset assertion is synchronized to ``clk_core``. A flop outside the reset forces
       every ``MEN`` and ``BIST_MEN`` low, and the core logic is reset one cycle later.
     - ``+test=resets`` (``rst_n`` in a coefficient burst, then every coefficient read
       back), wrapper assertion that no enable is high when the core reset falls
   * - R14
     - ``rst_n`` released while CSn is low in a long burst restarts the bit counter mid-word,
       so data bits are decoded as a command and address and later bits are written to an
       arbitrary address.
     - serious
     - An ``armed`` flag, cleared by ``rst_n`` and set by CSn high, holds the SPI framing in
       reset until the next CSn assertion.
     - ``+test=spi`` and ``+test=resets`` (``rst_n`` pulse in mid-burst, rest ignored)
   * - R15
     - BIST entry reset the receiver's frame toggle but only halted the sequencer. After one
       frame the sequencer saw a toggle edge at exit and swept a frame that never arrived,
       and a sweep halted at entry resumed on memories that BIST had overwritten.
     - serious
     - BIST exit runs the full clear, which resets the sequencer, the data path and both
       sides of the hand-over with ``sts_ready`` low.
     - ``+test=bist`` (start after an odd number of frames in mid-traffic, no burst until
       frames are sent again)
   * - R16
     - Scan enable was held constant in both scan modes, so its transitions were never timed.
       The functional constraints treat it as an asynchronous ``clk_rx`` input, so the hold
       repair of its paths is never checked with extracted parasitics, and a late core flop
       can load functional data on the last shift edge.
     - moderate
     - Scan enable is not held in ``scan_shift``. It is timed with its 0 to 16 ns budget
       into every scan flop and clock gate at both corners.
     - Sign-off ``scan_shift`` at slow and fast (planned)
