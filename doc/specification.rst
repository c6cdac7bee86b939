Bobbinet-DMC specification
==========================

Bobbinet-DMC drives a 128-actuator piezoelectric deformable mirror. It takes a frame of
128 mirror commands from the wavefront controller, multiplies it by the 128x128 inverse
influence matrix, inverts the hysteresis and creep of each actuator and streams 128
clamped drive codes to the amplifier DACs. It is one chip in IHP SG13G2 with its own
72-pad ring, built flat as a single sign-off level named ``bobbinet``. The top module
``bobbinet`` holds the pads and the core ``bobbinet_core``. Everything seen at the pins and
registers, including the number formats and the outcome of colliding requests, is specified
in the interface specification.

Function
--------

Every frame goes through four steps.

1. The coupling product. Row ``r`` of the matrix gives ``acc_r``, the sum over ``j`` of
   ``C[r][j] * cmd[j]``, accumulated exactly in 40 bits and then scaled to a 16-bit row
   result ``x_r``.
2. The hysteresis inverter. It applies sixteen play operators per actuator, a
   Prandtl-Ishlinskii inverse. The thresholds are shared by all actuators, while every
   actuator has its own sixteen weights and sixteen operator states.
3. The creep compensator. Two first-order states per actuator correct the slow drift of
   the piezo.
4. The output stage. It adds an offset, clamps the result into an unsigned 16-bit drive
   code and streams the 128 codes to the DACs.

The coupling product runs on ``LANES`` MAC lanes, and ``LANES`` is the one sizing parameter.
A frame takes ``P = 16384 / LANES`` core cycles, which we call the frame period, and every
delivered frame must meet a latency of ``P + 250`` core cycles, measured as defined in the
interface specification.

The requirements allow 4 to 8 lanes, and we take the count that brings the chip nearest the
planned 32,000 cells. The first full synthesis gave 44,350 cells at 8 lanes and 34,326 at 4
(buffers and ties not counted, see the run record of the first synthesis), so the design is
built with ``LANES = 4``. The frame period is then
4,096 core cycles and the latency limit 4,346. The RTL still builds with ``LANES = 8``, and
the figures for 8 lanes appear below only where they explain a rule.

Block diagram
-------------

.. code-block:: text

     west pads                     clk_core                                 east pads
   +-----------+    +-----------+    +-----------------+    +------------------+
   | rx_clk    |--->| link_     |--->| u_rx_buffer     |--->| frame_sequencer  |
   | rx_valid  |    | receiver  |    | 2P 256x16       |    | hand-over, sweep,|
   | rx_sof    |    | (clk_rx)  |<-->| port A clk_rx   |    | clear, stream    |
   | rx_data   |    +-----------+    | port B clk_core |    | start            |
   +-----------+     toggles, sync   +-----------------+    +------------------+
                                                             |            |
                                      command word and bank  |            | stream_start
                                      read bundle            v            |
            +-------------------------+     +-------------------------+   |
            | command_channel (N)     |     | command_channel (S)     |   |
            | mac_lane 0, 1           |     | mac_lane 2, 3           |   |
            | u_coef_bank_0 to 3      |     | u_coef_bank_4 to 7      |   |
            +-------------------------+     +-------------------------+   |
                         |      row results, 4 x 40 bits    |             |
                         v                                  v             |
            +-----------------------------------------------------+      |
            | hysteresis_inverter                                 |      |
            | u_hyst_weights (1P 512x64), u_hyst_state_0/1 (2P)   |      |
            +-----------------------------------------------------+      |
                         | v                                              |
            +-----------------------------+    +-------------------------------+
            | creep_compensator           |--->| output_stage                  |--> tx_clk
            | u_creep_memory (1P 256x48)  |  y | u_out_buffer (2P 256x16)      |--> tx_valid
            +-----------------------------+    | offset, clamp, tx at core/2   |--> tx_sof
                                               +-------------------------------+--> tx_data

   north pads: spi_* -> spi_target (clk_spi) <-> register_file (clk_core)
               -> configuration and one memory access port per memory owner
   south pads: tck, tms, tdi, tdo -> tap_controller (clk_tck) -> mbist_controller
               -> BIST collar in each of the 14 memory wrappers

Units and memories
------------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 44 30

   * - Unit (module)
     - Clock
     - Job
     - Memory (macro, instance)
   * - ``link_receiver``
     - rx
     - Writes the 128 words of a frame into a free half of the receive buffer, drops a
       frame that finds no free half and reports frames, drops and link errors as toggles.
     - ``RM_IHPSG13_2P_256x16_c2_bm_bist`` (``u_rx_buffer``)
   * - ``frame_sequencer``
     - core
     - Frame hand-over and overrun rule, the sweep, the clear and the start of the output
       stream.
     -
   * - ``command_channel`` x 2
     - core
     - One register stage for the command word and the bank read bundle at the mouth of
       each lane channel (north and south).
     -
   * - ``mac_lane`` x ``LANES``
     - core
     - Two-stage 16x16 signed multiply and a 40-bit accumulate that closes in one cycle.
       Serves SPI and clear accesses to its banks in the cycles without a bank read.
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist`` x 8 (``u_coef_bank_0`` to ``u_coef_bank_7``)
   * - ``hysteresis_inverter``
     - core
     - Row-result scaling and 16 play operators per actuator, 4 operators a cycle.
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist`` (``u_hyst_weights``),
       ``RM_IHPSG13_2P_512x32_c2_bm_bist`` x 2 (``u_hyst_state_0``, ``u_hyst_state_1``)
   * - ``creep_compensator``
     - core
     - Two first-order creep states per actuator.
     - ``RM_IHPSG13_1P_256x48_c2_bm_bist`` (``u_creep_memory``)
   * - ``output_stage``
     - core
     - Offset and clamp, double-buffered drive codes, the ``tx_clk`` divider and the burst
       to the DACs.
     - ``RM_IHPSG13_2P_256x16_c2_bm_bist`` (``u_out_buffer``)
   * - ``spi_target``
     - spi
     - SPI framing, request toggle and holding register.
     -
   * - ``register_file``
     - core
     - Every register, and the memory access requests from SPI.
     -
   * - ``mbist_controller``
     - core
     - March C- in three phases over all 14 macros.
     -
   * - ``tap_controller``
     - tck
     - IEEE 1149.1 state machine with IDCODE, BYPASS, SCAN and BIST registers, no boundary
       scan.
     -
   * - ``reset_control``
     - core
     - Synchronous reset assertion with the memory block, and the release.
     -
   * - ``test_control``
     -
     - Pin sharing in test mode, scan enable, reset bypass, scan-out multiplexing.
     -

Each macro sits inside a wrapper (``sram_1p_512x64``, ``sram_2p_512x32``, ``sram_1p_256x48``,
``sram_2p_256x16``) that also holds its BIST collar. The wrapper instance names above are
fixed, because the floorplan script finds the macros by them, and the macro inside each
wrapper is ``u_macro``. Clock gates (``clock_gate`` around ``sg13g2_slgcp_1``) and two-flop
synchronizers (``sync_bit``, instance names ending in ``_sync``) are also behind wrappers.
Every wrapper ties ``A_DLY`` and ``B_DLY`` to 1 as the datasheets recommend.

Memory contents and word layout:

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Instance
     - Word
     - Users
   * - ``u_coef_bank_0`` to ``_7``
     - Word ``(p % 16)*32 + j/4`` holds ``C[r][4m..4m+3]`` of a row ``r = L + 4p`` of
       lane ``L``, column ``4m+q`` in bits ``[16q+15:16q]``. The bank is given in the
       next table.
     - Sweep read every fourth cycle, SPI and clear in the other cycles. Writes use the bit
       mask, so they change one 16-bit field.
   * - ``u_hyst_weights``
     - Word ``a*4 + g`` holds ``W[a][4g..4g+3]``, ``W[a][4g]`` in ``[15:0]``.
     - Hysteresis read, SPI and clear.
   * - ``u_hyst_state_0``
     - Word ``a*4 + g`` holds ``{y[a][4g+1], y[a][4g]}``.
     - Read on port B, written back on port A every frame. Clear on port A.
   * - ``u_hyst_state_1``
     - Word ``a*4 + g`` holds ``{y[a][4g+3], y[a][4g+2]}``.
     - As ``u_hyst_state_0``.
   * - ``u_creep_memory``
     - Word ``2a + k - 1`` holds ``S_k`` in ``[15:0]``, ``ALPHA_k`` in ``[31:16]`` and
       ``BETA_k`` in ``[47:32]``.
     - Creep reads both words and rewrites only the state fields (bit mask). SPI writes only
       coefficient fields.
   * - ``u_rx_buffer``
     - Word ``{h, k}`` holds command word ``k`` of the frame in half ``h``.
     - Port A written by the receiver on ``clk_rx``, port B read by the sweep.
   * - ``u_out_buffer``
     - Word ``{h, a}`` holds the drive code of actuator ``a``.
     - Port A written by the output stage, port B read by the stream.

Each lane owns two banks, one above and one below its lane channel in the same column, so
no lane reads a bank on the far side of the die. The first bank holds passes 0 to 15 and the
second passes 16 to 31.

.. list-table::
   :header-rows: 1
   :widths: 12 16 36 36

   * - Lane
     - Channel
     - Passes 0 to 15 (rows ``L`` to ``L + 60``)
     - Passes 16 to 31 (rows ``L + 64`` to ``L + 124``)
   * - 0
     - north
     - ``u_coef_bank_0``
     - ``u_coef_bank_2``
   * - 1
     - north
     - ``u_coef_bank_1``
     - ``u_coef_bank_3``
   * - 2
     - south
     - ``u_coef_bank_4``
     - ``u_coef_bank_6``
   * - 3
     - south
     - ``u_coef_bank_5``
     - ``u_coef_bank_7``

For example, ``C[37][90]`` (SPI address 0x12DA) belongs to lane 1 in pass 9, so it sits in
``u_coef_bank_1`` at word ``9*32 + 22 = 310``, field 2. ``C[70][5]`` belongs to lane 2 in
pass 17 and sits in ``u_coef_bank_6`` at word 33, field 1. When the RTL is built with 8
lanes, lane ``L`` owns bank ``L`` alone at word ``p*32 + j/4``, with lanes 0 to 3 in the
north channel.

Every macro output goes straight into a flop, through at most a two-way bank select whose
inputs sit at the same place on the two macros' pin edges. The 512x64 needs 6.4 to 6.6 ns
from clock to data at the slow corner (Liberty), which leaves about 1.5 ns of the 8.333 ns
period for the route to that flop, its setup and the 3% uncertainty. A lane's coefficient
read therefore lands in the bank collar's own read register, which BIST uses too, and the
lane picks the 16-bit field from it a cycle later, because the bits of one field lie up to
400 um apart along the macro edge.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 30 12 44

   * - Clock
     - Source
     - Period (ns)
     - Use
   * - ``clk_core``
     - pad ``clk``, south side, first pad east of the southwest corner
     - 8.333
     - Data path, sequencer, register file, MBIST
   * - ``clk_rx``
     - pad ``rx_clk``, west, forwarded with the link words, free-running
     - 16.667
     - Link receiver and port A of the receive buffer
   * - ``clk_spi``
     - pad ``spi_sclk``, north, runs only during transfers
     - 40
     - SPI framing
   * - ``clk_tck``
     - pad ``tck``, south, test modes only
     - 50
     - TAP
   * - ``clk_tx``
     - generated, ``clk_core`` divided by 2 in ``output_stage``, defined on port ``tx_clk``
     - 16.666
     - Forwarded with the drive words

The four source clocks are mutually asynchronous. Setup uncertainty is 3% of each period and
hold uncertainty is 50 ps. Every crossing is either a toggle or a level through a
``sync_bit``, or a held register that is read only after a synchronized toggle says it is
stable. The one exception is the TAP's clock-gate override, a static test setting that is
described with the sweep.

Sign-off times six modes. The requirements name five, and ``scan_transition`` is added
because a pin held by case analysis has no timed paths, as explained under Scan.

.. list-table::
   :header-rows: 1
   :widths: 16 30 24 30

   * - Mode
     - Pins held
     - Clocks (ns)
     - What it times
   * - ``func``
     - ``test_mode`` = 0, clock-gate override 0
     - core 8.333, rx 16.667, spi 40, tck 50, tx 16.666
     - Normal operation and every port budget
   * - ``scan_shift``
     - ``test_mode`` = 1, ``trst_n`` = 0, scan enable (``rx_valid``) = 1
     - core, rx and spi at 40 from their own pins, in phase, and tck 50
     - Chains, scan-in and scan-out budgets
   * - ``scan_capture``
     - ``test_mode`` = 1, ``trst_n`` = 0, scan enable = 0
     - As ``scan_shift``, one functional clock pulsed per capture
     - Stuck-at capture at the tester rate
   * - ``scan_transition``
     - ``test_mode`` = 1, ``trst_n`` = 0. Scan enable is free, with 0 to 16 ns of input
       delay against the scan clocks.
     - As ``scan_shift``
     - Both scan-enable transitions at every scan flop and clock gate
   * - ``mbist``
     - ``test_mode`` = 0, ``bist_active`` = 1
     - As ``func``
     - BIST bus, collars and macro BIST pins at core speed
   * - ``jtag``
     - ``test_mode`` = 0
     - As ``func``
     - TAP registers, the clock-gate override and the TAP-to-core crossings

In the scan modes each functional domain is clocked from its own pin, driven in phase by the
tester. No clock multiplexer sits in a functional clock path. The TAP is not scanned, so
that scan cannot disturb the test controller, and its logic is covered by the ``jtag`` mode
and the JTAG bench run.

Data path
---------

The sweep
~~~~~~~~~

The sweep runs ``P`` steps. Step ``s`` belongs to pass ``p = s / 128`` and column
``j = s % 128``, and in that step lane ``L`` works on row ``r = L + LANES*p``. Every lane
multiplies the same command word ``cmd[j]`` by its own coefficient, so all lanes finish a
row together every 128 cycles. A bank word holds four coefficients of a row, so a lane reads
one of its banks only when ``j % 4 = 0``, and the other three cycles are free for SPI and the
clear. The bank address of step ``s`` is simply ``s[10:2]``, and at 4 lanes ``s[11]`` selects
the lane's second bank.

The sequencer broadcasts the command word once, and the command word is registered again at
the mouth of each lane channel, because one net from the sequencer to lanes in two channels
would not close at 120 MHz.

The pipeline of step ``s`` is fixed by the cycle ``t_s`` in which the sequencer issues it
(``E_s`` is the clock edge that starts ``t_s``):

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Cycle or edge
     - Action
   * - ``t_s``
     - Sequencer drives the receive buffer read ``{half, j}`` on port B and the bank read
       bundle (``bank_rd`` when ``j % 4 = 0``, bank address, bank select at 4 lanes).
   * - ``t_{s+1}``
     - Bank bundle at the lanes after the command channel. Receive buffer data out.
   * - ``t_{s+2}``
     - Sequencer registers the command word with its tags (``op_first``, ``op_last``,
       ``op_sel``, ``op_pass``, ``op_half``). Bank data out.
   * - ``t_{s+3}``
     - Command word at the lanes after the command channel. ``coef_word`` holds the bank
       word from ``E_{s+3}`` to the end of ``t_{s+6}``.
   * - ``E_{s+4}``
     - M0: ``mul_a`` takes the command word and ``mul_b`` the coefficient field ``op_sel``.
   * - ``E_{s+5}``, ``E_{s+6}``
     - M1 and M2, the product is registered at ``E_{s+6}``.
   * - ``E_{s+7}``
     - ACC: the 40-bit accumulator loads the product on ``op_first`` and adds it otherwise.
   * - ``t_{s+8}``
     - For ``j = 127``, the result register holds ``acc`` and ``result_valid`` pulses
       with ``result_pass`` and ``result_half``.

Lane 0's ``result_valid`` is the strobe for the hysteresis inverter, and all lane results
stay stable for 128 cycles after it. Each lane's MAC pipeline sits behind a clock gate that
is open while a sweep runs and for 8 cycles after it (``lane_enable``), or while the TAP's
clock-gate override is set. The bank port logic of the lane runs on the free clock, so
SPI and clear accesses do not need the gate.

The override is a ``clk_tck`` flop that reaches the gate enables in every unit without a
synchronizer. It is therefore a static setting, which the tester sets over JTAG before a
test and holds while the gated logic runs, so it never changes near a ``clk_core`` edge in
use. It is
reset by ``trst_n`` and ``rst_n``.

Hysteresis, creep and output
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On ``result_valid`` the hysteresis inverter takes the ``LANES`` results and ``ROW_SHIFT``,
scales each result to ``x_r`` and processes actuators ``a = p*LANES + L`` for ``L = 0`` to ``LANES-1`` in order,
four cycles each, with operator group ``g`` (operators ``4g`` to ``4g+3``) in cycle ``g``.
A pass of 4 actuators takes 16 cycles, well inside the 128 before the next pass. Each group
scales the row result again, so ``ROW_SHIFT`` is registered once per pass and a write
between two groups cannot give one actuator two values of ``x``. The states
are read on port B of the two state memories and the new states are written back on port A,
while the weights come from the single port of ``u_hyst_weights``, which is busy for the 16
cycles of a pass.

The creep compensator takes the actuators of a pass exactly four cycles apart. It reads the
two words of an actuator in the first two cycles, computes ``y`` and the new states and
writes back only the state fields with the bit mask in cycles 6 and 7, so it never undoes
an SPI write to a coefficient field of the same word. The creep port is therefore busy for
20 cycles of each pass.

The output stage adds the offset, clamps, and writes the code into the half of the out
buffer that belongs to the frame. At ``stream_start`` it reads the 128 codes of that half,
one on each edge that lowers ``tx_clk``, and launches each word on the ``clk_core`` edge
that raises ``tx_clk``, three edges after its read was issued. An RTL assertion checks that
no word is read before it was written in the same frame.

Frame hand-over and overrun
---------------------------

The receive buffer has two halves. The receiver fills a free half, flips ``frame_toggle``
when word 127 is written and moves to the next half. The sequencer sees the toggle edge
through a ``sync_bit`` (the ready event) and queues the frame. The sweep of the head frame
starts in the first cycle in which the lanes are free (no sweep, or the previous sweep has
issued its last step) and no clear or BIST is running. The receiver uses the halves
alternately, and after reset both are free.

A half goes back to the receiver when the sweep issues step ``(PASSES-1)*128``, the first
step of the last pass (3,968 at 4 lanes), rather than at the end of the sweep. From then on
the receiver cannot overtake the reads. Word ``k`` of the half is read at ``E_{3969+k}``.
The half's release toggle flips at ``E_{3970}`` at the earliest, the receiver needs two or
three ``rx_clk`` edges to see it and one more to count the free half, and a new frame then needs
one ``rx_clk`` cycle per word, so word ``k`` cannot be written again before about
``E_{3978+2k}``.

A frame whose sweep has not started within ``START_MARGIN`` cycles of its ready event is
dropped and the overrun counter is incremented. This bounds the latency of every delivered
frame, since a host that runs slightly fast would otherwise make every frame wait a little
longer than the one before. ``START_MARGIN`` is derived from the latency budget in the next
section. A frame whose start of frame finds no free half, or finds the core not ready, is
dropped whole by the receiver and also counted as an overrun.

Halves go back to the receiver in the order in which they were claimed, because the
receiver only counts free halves and always writes the next one in turn. A frame dropped on
the margin while the frame ahead of it is still being swept therefore keeps its half until
the swept frame has released its own. Otherwise the receiver would see one free half and
write the next frame into the half under the sweep.

Each half has its own release toggle (``release_toggle[h]``), and the receiver synchronizes
both and adds one free half for each that changed. Two releases can therefore fall between
two receiver edges, which happens when ``rx_clk`` is stopped between frames or runs slowly,
and both are counted. A half cannot be released again before the receiver has counted it and
claimed it with a new frame, so one toggle never flips twice unseen.

The sequencer keeps the hand-over state consistent through a clear. While the clear runs,
the receiver is held in reset and its toggles fall to zero, so the sequencer tracks the
synchronized toggles without acting on their edges for the whole clear, empties the frame
queue and returns its release toggle to zero. When the clear ends both sides agree that no
frame is waiting and both halves are free.

Latency and throughput budget
-----------------------------

We count core cycles from the rising ``rx_clk`` edge that samples word 127 at the pins to
the ``clk_core`` edge that launches drive word 127 (a rising ``tx_clk``). One ``rx_clk``
cycle is two core cycles. The ``frame_sequencer`` holds this chain as localparams, and the
table uses their names.

.. list-table::
   :header-rows: 1
   :widths: 58 14 14 14

   * - Step
     - Name
     - 4 lanes
     - General
   * - Word 127 sampled to the ready event (input register, buffer write, toggle and its
       synchronizer, worst phase)
     - ``READY_CYCLES``
     - 9
     - 9
   * - Ready event to the first sweep step, with no wait
     - ``START_CYCLES``
     - 2
     - 2
   * - First to last sweep step
     -
     - 4,095
     - ``P - 1``
   * - Last step to lane ``result_valid`` (command channel, lane pipeline, result)
     - ``LANE_CYCLES``
     - 8
     - 8
   * - ``result_valid`` to the last ``v_valid`` of the pass
     - ``HYST_CYCLES``
     - 26
     - ``4*LANES + 10``
   * - Last ``v_valid`` to the last ``y_valid``
     - ``CREEP_CYCLES``
     - 12
     - 12
   * - ``y_valid`` to the first cycle in which its code may be read
     - ``WRITE_CYCLES``
     - 2
     - 2
   * - Read of code 127 to its launch (three edges and one of ``tx_clk`` phase)
     - ``SEND_CYCLES``
     - 5
     - 5
   * - **Latency with no wait, at most**
     -
     - **4,159**
     - ``P + 47 + 4*LANES``
   * - Limit
     -
     - 4,346
     - ``P + 250``

The hysteresis, creep and output figures are budgets that those units must meet. The sum is
a bound with every phase at its worst. The workload run, with frames at the full rate,
measured 4,155 core cycles (``P + 59``) for its worst delivered frame.

A waiting frame adds its wait to this figure, so the largest wait that still meets the limit
is the difference:

``START_MARGIN = 250 - 47 - 4*LANES``, which is 187 at 4 lanes (171 at 8).

The wait is the age of the frame in the queue, counted from its ready event, and the RTL
asserts that no sweep starts at an age above ``START_MARGIN``.

The stream must start late enough that no word is read before it is written, and early
enough that the last word follows its write closely. Actuator ``a = p*LANES + L`` is written
``128*p + 4*L`` cycles after the first actuator of the frame, while the stream reads word
``a`` ``2*a`` cycles after word 0. The difference grows with ``p`` and with ``L``, so word
127 is always the binding one. The stream reads word 127 ``2*127 = 254`` cycles after
``stream_start``, and it may read it ``LANE_CYCLES + HYST_CYCLES + CREEP_CYCLES +
WRITE_CYCLES`` cycles after the last step. The sequencer therefore pulses ``stream_start``
at step

``STREAM_STEP = P - 1 + 8 + (4*LANES + 10) + 12 + 2 - 254 = P + 4*LANES - 223``,

which is 3,889 at 4 lanes (pass 30, column 49). The ``tx_clk`` phase can delay the first
read by one cycle, which is why ``SEND_CYCLES`` keeps one cycle for it.

Throughput follows from the sweep. Back-to-back sweeps start ``P`` cycles apart, so with the
host at the rate limit the output delivers one frame every ``P`` core cycles and
``frame_cycles * LANES = 16,384``. The workload run measured 4,096 core cycles per frame.
The stream of one frame (256 core cycles) overlaps the sweep of the next, and the two
halves of the out buffer keep them apart.

At the rate limit the wait stays within two cycles of zero, because the ready events of
consecutive frames are at least ``P`` apart and the synchronizer adds at most one cycle of
jitter to each. A host that is fast by ``delta`` cycles per frame makes frame ``k`` after a
drop wait ``k*delta``. For example, at ``delta`` = 20 frames 0 to 9 wait up to 180 cycles
and are delivered, frame 10 would wait 200 and is dropped, and frame 11 finds the lanes free
again. So one frame in eleven is lost and none is late.

Reset and clear
---------------

``rst_n`` is asynchronous at the pin, but its assertion reaches the core synchronously, so
that no memory sees its address, data or enables change around a clock edge. In
``reset_control`` two flops without asynchronous reset sample ``rst_n`` on ``clk_core``. The
next flop, ``mem_block``, forces every functional ``MEN`` and every ``BIST_MEN`` of the
core-clocked ports low. One cycle later ``core_rst_n`` falls and resets every core flop
asynchronously. Release runs the other way, with ``core_rst_n`` rising one cycle after
``mem_block`` falls. A write in flight at the assertion therefore either completes before
``mem_block`` or does not happen. It never lands at a wrong address, and ``BIST_EN`` never
changes while a ``MEN`` or ``BIST_MEN`` is high.

The other domains follow:

* ``clk_rx``: ``rx_hold`` is a core flop that resets to 1 and stays 1 through reset, clear
  and BIST. It asserts the receiver's reset asynchronously and is released through two
  ``rx_clk`` flops inside the receiver, so a stopped ``rx_clk`` cannot block a reset.
* ``clk_spi``: ``rst_n`` reaches the SPI domain directly. The framing logic is reset by
  ``spi_csn`` high or by a clear ``armed`` flag. ``armed`` is cleared by ``rst_n`` low and set
  by ``spi_csn`` high while ``rst_n`` is high, both asynchronously, so after a reset SPI
  starts again only with a new CSn assertion. The request toggle is reset by ``rst_n`` only,
  and the holding register has no reset. ``rst_n`` reaches the SPI flops and the core's
  reset synchronizer with some skew, so the core can still copy the request on a toggle edge
  that the reset itself causes before ``mem_block`` rises. The copy then finds the last
  request unchanged, so it repeats a finished access or is blocked by ``mem_block``.
* ``clk_tck``: the TAP is reset by ``trst_n`` or ``rst_n``, so a board that leaves ``trst_n``
  high still starts with the TAP idle. The BIST start toggle is the exception and is reset by
  ``rst_n`` only, because a ``trst_n`` pulse that flipped it would start a BIST run on its
  own. The MBIST controller returns the toggle (``start_ack``) one core cycle after done
  rises, and the TAP reads busy while the two differ. Busy therefore needs no ``tck`` edge
  during the run, and its synchronizer is reset by ``rst_n`` only, like the toggle.

Every release of ``core_rst_n`` starts the clear. A write of 1 to ``CONTROL.clear`` and the
end of a BIST run start the same clear. For ``CLEAR_CYCLES`` = 512 cycles it holds the
receiver in reset, keeps ``sts_ready`` low, aborts the sweep, resets the hand-over, stops the
stream, flushes the pipelines and writes zeros at ``clear_addr`` = 0 to 511 into every
memory in parallel:

* ``u_hyst_state_0`` and ``u_hyst_state_1``, all 512 words,
* the state fields of ``u_creep_memory`` (bit mask ``0x0000_0000_FFFF``, words 0 to 255),
* ``u_out_buffer``, all 256 words,
* with ``CONTROL.clear_all`` also the eight banks, ``u_hyst_weights`` and whole creep words.

When the clear ends the receiver is released, and ``sts_ready`` follows 12 core cycles later
(``READY_DELAY``). The receiver needs its reset synchronizer and then the synchronizer of
the core's ready level before it accepts a start of frame, at most five ``rx_clk`` edges or
10 core cycles at 60 MHz, so a host that waits for ``sts_ready`` never loses a frame. After
``rst_n`` rises the core leaves reset four or five cycles later, and ``sts_ready`` rises
about 528 core cycles after the pin.

The clear exists for two reasons. The hysteresis and creep states are read before anything
writes them after power-up, so in four-state simulation their X would never clear. It also
lets the testbench start from known contents without loading all 16,384 coefficients.
Registers keep their values through a clear and through BIST.

In test mode ``core_rst_n``, the receiver reset and the SPI framing reset all follow
``rst_n`` directly, ``mem_block`` is held at 1 and the ``armed`` set is disabled, so the
tester controls every asynchronous reset of the scanned logic.

Memory test
-----------

The ``mbist_controller`` broadcasts one operation a cycle (address, read or write, data
polarity, port swap and a select bit per wrapper) on a registered bus. The collar in each
wrapper registers it, drives the macro's ``*_BIST_*`` pins with ``*_BIST_CLK`` on
``clk_core``, registers the read data one cycle after the read, compares it with the expected
background the cycle after and keeps a sticky fail bit. In a coefficient bank the same read
register also takes the lane's coefficient reads, when the lane asserts ``capture`` in the
cycle after the read. A capture never falls between a BIST read and its compare, because
BIST blocks the lanes' accesses.

March C- is ``up(w0)``, ``up(r0,w1)``, ``up(r1,w0)``, ``down(r0,w1)``, ``down(r1,w0)``,
``up(r0)``, ten operations a word, so one pass over 512 addresses takes 5,120 cycles. The
256-word macros ignore operations with ``addr[8]`` = 1. Two-port macros get pass A (write
port A, read port B) and pass B (write port B, read port A).

.. list-table::
   :header-rows: 1
   :widths: 10 54 18 18

   * - Phase
     - Macros
     - SRAM power (estimate)
     - Times a frame's SRAM power
   * - 1
     - ``u_coef_bank_0`` to ``_2``, ``u_creep_memory``, pass A of ``u_rx_buffer``,
       ``u_out_buffer``, ``u_hyst_state_0`` and ``u_hyst_state_1``
     - 50 mW
     - 2.7
   * - 2
     - ``u_coef_bank_3`` to ``_5``, pass B of ``u_rx_buffer``, ``u_out_buffer``,
       ``u_hyst_state_0`` and ``u_hyst_state_1``
     - 47 mW
     - 2.5
   * - 3
     - ``u_coef_bank_6``, ``u_coef_bank_7``, ``u_hyst_weights``
     - 33 mW
     - 1.8

Every power figure here is an estimate from the typical energy per access in the macro
datasheets, with no SRAM power model behind it. A frame at 4 lanes makes 4,096 bank reads,
4,224 receive buffer accesses, 2,048 state accesses, 512 weight reads, 512 creep accesses
and 256 out buffer accesses, about 638 nJ in 4,096 cycles, so the functional SRAM power is
about 19 mW (35 mW at 8 lanes, where a frame makes the same bank reads in half the time).
All 14 macros at once would draw about 122 mW, 6.5 times as much, which is why the test runs
in phases. During BIST the lanes and the hysteresis and creep logic are halted, so the logic
power falls while the SRAM power rises. Whether the whole chip stays inside the functional
1.25 times case cannot be read from these figures, and the IR script checks the MBIST case
against the same 2% limit.

Three phases of 5,120 cycles take 15,360 cycles. Entry (3 cycles), the drain of the collar
pipeline (4) and exit (2) bring a run to 15,369 core cycles from the start event in the core
to ``done``. The BIST bench run measured 15,423 core cycles from the TAP update that starts
the run to the TAP capture that shows ``done``, against 20,000 allowed. The clear that
follows adds 512 cycles before ``sts_ready`` rises, and it is not part of that count.

The macro datasheets forbid any read or write one cycle before and one cycle after
``*_BIST_EN`` changes, and the macro switches its internal clock on that pin (port A of the
receive buffer moves from ``clk_rx`` to ``clk_core``). Entry therefore runs in this order:

1. ``bist_active`` rises, the sequencer halts the sweep and the units behind it and holds
   the receiver in reset (asserted asynchronously, so a stopped ``rx_clk`` cannot block
   entry).
2. Every ``*_MEN`` and ``*_BIST_MEN`` stays low for at least one cycle.
3. ``*_BIST_EN`` rises three cycles after ``bist_active``, followed by one idle cycle.
4. The three phases run.

Exit is the reverse. The collar pipeline drains after the last operation, then
``*_BIST_EN`` falls and one idle cycle follows with every ``MEN`` low. Then ``bist_active``
falls and starts the clear. The clear also resets the sequencer, the data path and both
sides of the hand-over, so a sweep halted at entry is never resumed on memories that BIST
has overwritten, and a frame toggle that the receiver's reset flipped is never taken for a
new frame. After a run every memory holds zeros. Every wrapper asserts the datasheet rule on
both ports in simulation.

Scan
----

Every flop outside the TAP becomes a mux-D scan flop, 4,586 in all, while the 64 TAP flops
stay plain. A project script stitches them into 8 chains after global placement, ordered by
location, with lengths within 1% of each other (the script aims for one flop). Chain ``k``
enters on ``rx_data[k]`` on the west side and leaves on ``tx_data[k]`` on the east side. The
pad ring puts ``rx_data[k]`` and ``tx_data[k]`` at the same height, so each chain sweeps one
horizontal band of the core from west to east. Scan enable is ``rx_valid``. Scan nets must
stay under 5% of the signal wirelength.

The stitch script (``flow/scan_stitch.tcl``) cuts the core into eight bands of equal flop
count, in the order of the scan-in pads, and runs each chain west to east in a serpentine
of three sub-strips. Inside a band the flops are grouped by clock domain, so a chain changes
domain at most twice, and the ``clk_core`` group always comes last, so every chain ends on
a core flop. Each scan input passes an AND with ``test_mode`` (``scan_in_gate_k`` in
``test_control``) before the chain head, so in functional mode no ``rx_data`` pad reaches a
scan input. The script writes the scan-inserted netlist and a chain order file that lists
every chain element by position, clock and location.

After detailed placement a second script (``flow/scan_reorder.tcl`` and
``flow/scan_reorder.py``) orders each band again on the legal placement. A link costs the
distance from one flop's ``Q`` to the next flop's ``SCD``. Each band starts from a
nearest-neighbour walk or a serpentine, whichever is shorter, and is improved by 2-opt
reversals and single moves with both ends fixed. The same script rebuilds the scan enable
as a planned tree from the ``rx_valid`` pad: the spanning tree of all ``SCE`` pins is cut
into parts of at most eight loads, and each part's buffer stands on its top sink. No more
than 16 part buffers stand in a row, and the first of each row (a head) hangs on the
spanning tree of the root and the heads, with a trunk buffer at each head. Every buffer is sized until the slew on its
net is under 0.5 ns at the slow corner.

The placer then mirrors cells about their vertical axis wherever that shortens their nets.
A scan flop's ``Q`` and ``SCD`` sit on opposite sides of the cell, so the chains gain most
from this (on round nine's tree database it took the links from 103 to 81 mm and the
scan-enable leaves from 74 to 68 mm). The legalizer puts every cell that it may move back
in its row's orientation, so each stage before routing mirrors again after it legalizes.
The tree balancing inside an open global routing moves only the stages that it added. After
a repair in the global routing stage, the cells within 30 um of a repaired cell, but not
the clock tree's, may move aside to make room, and each cell's mirroring is restored
afterwards. The ECO moves no routed cell: each cell that it sizes or adds is legalized with
every other cell locked but the diodes within 20 um of it, because a routed cell that moves
takes its pins off the wires and guides that the ECO keeps, while a diode has one pin. A resized cell that lands more than 50 um from its site takes
its old master back at its old place. A new cell is measured against the pins that it
serves: an SRAM output buffer against the macro pin in front of it, an SRAM input buffer
against the nearest macro pin behind it, a diode against its gate, and any other cell
against the box around its driver and loads. One that lands more than 50 um from them is
placed again at the nearest point to them outside the macros and their halos, and is taken
out, its loads going back to its input net, if it still lands that far. SRAM pin buffers
and hold buffers stay where they land and are reported, since without them the pin drives
the whole net or the path misses hold. The antenna repairs and the SRAM pin pass run with
every placed cell locked, because
each of them puts every movable cell back in its row's orientation.

Wherever a chain passes from one clock domain to another, the script inserts an
``sg13g2_dllrq_1`` lockup latch whose ``GATE_N`` is the clock of the launching domain, so the
data moves on half a tester period after the launching edge. No chain ends on the first
stage of a synchronizer. Clock gates are ``sg13g2_slgcp_1`` with the scan enable on ``SCE``.

Lockup latches protect only the shift path. Functional paths between domains (the frame
toggle into the core synchronizer, the SPI holding register into the register file, and so
on) would race if two domains captured at once, because the small ``clk_rx`` and
``clk_spi`` trees clock their flops about 2 ns before the ``clk_core`` flops at the end of a
3.5 ns tree. The rule is therefore:

**In each capture cycle the tester pulses exactly one of** ``clk_core``, ``clk_rx`` **and**
``clk_spi``, **and the other two stay low.**

A path from one domain into the D pin of another is then launched by the last shift edge and
captured one tester period later, never on an edge at which its launching domain also
pulses. The scan constraints bound these paths to one tester period (40 ns) and drop their
hold check, with this rule as the written reason. Paths into the scan inputs, the lockup
latches among them, stay timed as synchronous. The test note for the tester states the rule
and the three capture procedures.

Scan enable is held at 1 in ``scan_shift`` and at 0 in ``scan_capture``, as the tester holds
it. A pin held by case analysis has no timed paths, so neither mode checks its transitions.
The ``scan_transition`` mode leaves scan enable free, with its 0 to 16 ns input delay against
the scan clocks, and times both transitions into every scan flop and clock gate at both
corners. Scan enable falls after the last shift edge and must not reach a flop before that
flop's own late clock edge, and it must settle before the capture edge.

In the functional constraints the scan inputs and scan enable are ``clk_rx`` inputs, so a
hold repair that read only those would never see their paths into ``clk_core`` flops, which
we expect to miss hold by about 0.7 to 1.2 ns at the fast corner. The flow's own
constraints therefore leave ``test_mode`` and scan enable free and give these pins a zero
minimum delay against ``clk_core`` and ``clk_spi`` as well, so hold repair puts delay on the
scan-in branches and at the scan-enable root. Their setup into those domains matters only at
the tester rate, where the scan modes check it.

Floorplan
---------

Core size
~~~~~~~~~

The core is square, at 54% starting utilization of the area that the macros and their
20 um halos leave free in it. The cell area is the one that placement starts with, after tie
cells and scan flops have come in:

.. list-table::
   :header-rows: 1
   :widths: 60 18 22

   * - Step
     - Cells
     - Area (um2)
   * - Synthesis, without buffers and ties
     - 33,868
     -
   * - Synthesis with one tie cell for each tied pin
     -
     - 521,759
   * - Scan flops in place of the plain flops outside the TAP
     -
     - 66,567
   * - **Cells to place**
     -
     - **588,326**

Synthesis leaves one tie cell per constant, so the flow gives every tied pin its own before
it counts the area. At 54% the cells need 588,326 / 0.54 = 1,089,493 um2 of free rows. The
macros with their halos take 2,357,393 um2:

.. list-table::
   :header-rows: 1
   :widths: 28 26 10 36

   * - Macro
     - Width x height (um)
     - Count
     - Area with halos (um2)
   * - 1P 512x64
     - 784.48 x 191.34
     - 9
     - 9 x 190,735 = 1,716,617
   * - 2P 512x32
     - 685.49 x 219.77
     - 2
     - 2 x 188,461 = 376,921
   * - 1P 256x48
     - 596.48 x 118.78
     - 1
     - 101,060
   * - 2P 256x16
     - 419.95 x 136.97
     - 2
     - 2 x 81,397 = 162,795
   * - Total
     -
     - 14
     - 2,357,393

The macro stack described below fills the core from its north edge to its south edge, so the
outer halos of the top and bottom bank rows, 4 x 824.48 x 20 = 65,958 um2, lie outside the
core where nothing is placed anyway. That leaves 2,291,435 um2 of macros and halos inside,
and the core side is the square root of 2,291,435 + 1,089,493 um2, which is 1,838.7 um. The
flow rounds the width up to the 0.48 um site and the height up to whole 3.78 um rows, so the
core is 1,838.88 x 1,840.86 um at 53.8% starting utilization. The core ring lies outside
this square.

Macro stack
~~~~~~~~~~~

Data flows from the west pads to the east pads. The macros form three groups of two rows,
and each pair of rows faces a logic channel with its pin edge. The macro pins lie on the
bottom edge in R0, so the upper row of a group is placed R0 and the lower row MX.

.. code-block:: text

    north pads: SPI, status
    +-------------------------------------------------------------+
    | u_coef_bank_0 (R0)             | u_coef_bank_1 (R0)         |
    |==== lane channel N: lanes 0, 1, command channel ============|
    | u_coef_bank_2 (MX)             | u_coef_bank_3 (MX)         |
    |                                                             |
    | u_rx_buffer | sequencer, SPI, registers, MBIST | u_out_buffer |
    |                                                             |
    |   u_hyst_state_0 (R0)          | u_hyst_state_1 (R0)        |
    |==== hysteresis and creep channel ===========================|
    |   u_hyst_weights (MX)          | u_creep_memory (MX)        |
    |                                                             |
    | u_coef_bank_4 (R0)             | u_coef_bank_5 (R0)         |
    |==== lane channel S: lanes 2, 3, command channel ============|
    | u_coef_bank_6 (MX)             | u_coef_bank_7 (MX)         |
    +-------------------------------------------------------------+
    south pads: clk at the southwest corner, reset, test mode, TAP

The macro rows and the 40 um gaps between the groups take a fixed
5 x 191.34 + 136.97 + 219.77 + 3 x 40 = 1,433.44 um of the height. Each channel also needs
its two 20 um halos, and the 75 whole rows that remain of the 1,840.86 um side are shared among
the three channels in proportion to the logic that each carries. A lane channel carries two
lanes, their command channel and the collars of its four banks, 108,764 um2 each, and the
hysteresis and creep channel carries 227,985 um2. The flow counts a gate without a name of
its own (ABC's gates) with the first register or macro that it feeds. The lane channels get
18 rows each and the hysteresis channel the other 39, so the channels are 108.0 um and
187.4 um between macro edges. Held in its channel alone, the logic would fill it to 97%
(lanes) and 106% (hysteresis), so part of it continues into the logic columns at the ends of
each channel, which carry on its rows.

From north to south the stack is:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Part
     - Height (um)
   * - North bank group (191.34 + 108.04 + 191.34)
     - 490.72
   * - Gap
     - 40
   * - Buffer strip (2P 256x16)
     - 136.97
   * - Gap
     - 40
   * - Hysteresis group (219.77 + 187.42 + 191.34)
     - 598.53
   * - Gap
     - 40
   * - South bank group
     - 490.72
   * - **Stack**
     - **1,836.94**

That leaves about 2 um above and below the stack in the 1,840.86 um core. The flow stops
with an error if the 54% core were ever narrower than a row of two banks with their halos
(1,649 um) or left fewer than 24 rows for the three channels.

The two macros of each row stand apart by a 60 um routing corridor beyond their halos. About
500 nets cross the macro rows between the channels and the middle band (command bundles, lane
results, BIST buses, clock branches and the state read data), and over a macro Metal2 and
Metal4 have no tracks. Without the corridors the first global route kept 3,249 overflows over
the hysteresis state memories. A bank row is then 2 x 784.48 + 100 = 1,668.96 um wide without
its outer halos, which leaves a column of about 65 um at each end of the core. The hysteresis
rows are 1,471 um (two state memories) and 1,481 um (weights and creep memory), centred in the
core. The receive buffer sits at the west end of the buffer strip next to the link-in pads and
the out buffer at the east end next to the link-out pads, both R0 with their pins facing
south. The sequencer, SPI target, register file and MBIST controller fill the 920 um between
them. Macros keep R0 or MX and are placed by a script that finds them by instance name.

Die and pad ring
~~~~~~~~~~~~~~~~

The ring has 72 pads: 52 signal pads, 6 VDD, 6 VSS, 4 IOVDD and 4 IOVSS. The pad cells are
80 um wide and 180 um deep, and the corners are 180 um square. Outside the pad cells the
platform places 70 um bond pads and keeps a 70 um seal-ring offset, so the pads stand 140 um
in from the die edge.

Around the core we need 140 um for the bond pads and seal-ring offset, 180 um of pad cells
and at least 55 um between the pads and the core, of which the core ring takes 25.5 um. The
die is held at 2,600 um square, the outline of RTL freeze, and the core is the largest
square within it on both grids that the 54% rule allows: the 54% rule asks for a side of
1,848.4 um with the BIST collars' own registers, and the core is 1,848.00 x 1,848.42 um, so
56 um remain between core and pads. The
west and east sides, with 23 pads each and a filler of at least 2 um between neighbours,
would need only 23 x 80 + 24 x 2 + 2 x 320 = 2,528 um, so the core sets the die.

.. list-table::
   :header-rows: 1
   :widths: 22 18 18 42

   * - Side
     - Signal pads
     - Supply pads
     - Pitch over 1,970 um between corners
   * - West (link in)
     - 19
     - 4
     - 85 um
   * - East (link out)
     - 19
     - 4
     - 85 um
   * - North (SPI, status)
     - 6
     - 6
     - 157 um
   * - South (test, reset, clock)
     - 8
     - 6
     - 136 um

On the link sides ``rx_clk`` and ``tx_clk`` sit in the middle of their buses, between the
low and the high data byte, and ``clk`` is the first pad east of the southwest corner.

RTL freeze and outline
~~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen at commit 173c0d6, the last change being the AND with ``test_mode`` on
each scan input. A later RTL change needs a reason from a report, a review or a failing
test. The outline that the 54% rule gives for that RTL is:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Outline
     - Corners (um)
     - Area (um2)
   * - Die
     - (0, 0) to (2,600, 2,600)
     - 6,760,000
   * - Core
     - (380.64, 378.00) to (2,219.52, 2,218.86)
     - 3,385,121

Clock tree
----------

The core clock enters at the southwest corner, far from most of its loads, because the old
board fixes the pad. We build the tree in four parts, each from a query on the database
(``flow/clock_gates.tcl``, ``flow/cts.tcl``, ``flow/clock_balance.tcl``):

* A trunk of ``sg13g2_buf_16`` repeaters from the ``clk`` pad up the west logic column to
  the height of the distribution point and then east along that band. The distribution
  point is the centre of the core clock's sinks, moved out of any macro into the channel
  beside it (1,390 x 1,274 um on the RTL-freeze floorplan). A ``buf_16`` drives 450 um of
  double-width wire and the next ``buf_16`` in about 0.15 ns at the slow corner with a slew
  under 100 ps, so the repeaters stand 450 um apart, five of them in all.
* Below the distribution point, OpenROAD's tree builder lays a balanced H-tree over the
  whole core, with leaves of at most eight sinks and a buffer every 450 um along the
  branches. Every tree buffer whose net spans more than 300 um (half perimeter of its
  pins) is then a ``buf_16``, since a ``buf_8`` into 600 fF gives 0.44 ns of slew at the
  slow corner. The builder leaves some registers on branch nets beside leaf buffers; each
  moves to the nearest leaf net with room within 100 um. The trunk and the first three
  levels below it take a double-width, double-spacing rule. ``clk_rx``, ``clk_spi`` and ``clk_tck`` get trees of their own from
  their pads, and any clock net with more than eight loads is split by position behind
  buffers of its driver's kind, because the IHP Liberty limits every pin to a fanout of 8.
* The seven functional clock gates are cloned before the tree is built, one clone for at
  most five registers within 60 um, placed at its cluster. The tree builder then sees
  each clone as one sink, so a gated register sits one cell below a leaf of the main tree,
  as a free register sits one wire below it. A clone drives its five flop clock pins with
  about 100 ps of slew at the typical corner. Each SRAM's clock pins (``A_CLK``,
  ``B_CLK``, ``A_BIST_CLK``, ``B_BIST_CLK``) get a buffer of their own, a sibling of the
  nearest register leaf, at the macro's pin edge.
* The builder's branches arrive up to 1.2 ns apart, so every branch that is early by
  more than one stage gets ``buf_2`` stages ahead of it, from the top of the tree down,
  until its latest sink is within a stage of a target one stage (0.15 ns) short of the
  latest register. The arrivals come from a global routing of the placed design, with the
  technology LEF's resistance for Metal2 to Metal5 and their vias (the platform's fitted
  values read long branches up to 0.76 ns later than the extraction of the same routing)
  and Metal4 and Metal5 capacitances fitted to the extraction.
* The SRAM read data leaves a macro 6.8 ns after its clock at the slow corner, so each
  SRAM leaf is then hung on the tree net whose arrival brings the macro nearest 0.10 ns
  ahead of the earliest register that takes its read data, within 0.30 to 0.42 ns ahead
  of the latest register. The registers alone spread over about 0.56 ns on the
  extraction, and a leaf lands up to 0.2 ns either side of its estimate, so the macros
  are kept inside the registers' spread to hold the skew within its 0.6 ns.

The delay budget is set from the Liberty at the slow corner. The measured column comes
from the placed tree of the trial build on the RTL-freeze netlist (placement parasitics,
no derate); the routed figures are in the README.

.. list-table::
   :header-rows: 1
   :widths: 46 18 36

   * - Part of the path
     - Budget
     - Basis
   * - ``clk`` input pad (``sg13g2_IOPadIn``), with the board's input ramp
     - 0.45 ns
     - 0.13 to 0.37 ns in the Liberty, 0.42 ns measured at the pad output
   * - Trunk, five ``buf_16`` stages over 1.9 mm
     - 0.85 ns
     - 0.15 ns a stage, 1.17 ns measured at the distribution point
   * - Distribution, the builder's H-tree to the leaf buffers
     - 1.10 ns
     - six levels of ``buf_8``, or ``buf_16`` on long nets, at 0.12 to 0.20 ns
   * - Leaf buffer, or leaf buffer and gate clone
     - 0.55 ns
     - 0.25 ns for a leaf, 0.25 ns for a clone
   * - Balancing stages on early branches
     - 0.20 ns
     - they only raise early branches to the others
   * - Total, against the 3.5 ns cap
     - 3.15 ns
     - 2.67 to 3.04 ns measured over all ``clk_core`` sinks

The skew allowance is 0.6 ns over every ``clk_core`` sink, SRAM clock pins included. Of
that, the placed tree takes up to 0.4 ns (0.37 ns measured, most of it a few registers on
branching nets that stayed one stage early and now move to leaves), which leaves 0.2 ns
for routing and for the difference between placed and extracted wires.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Target (slow corner, extracted)
     - Value
   * - Insertion delay from the ``clk`` pad to any ``clk_core`` sink
     - at most 3.5 ns
   * - Skew between ``clk_core`` sinks, SRAM clock pins included
     - at most 0.6 ns
   * - Clock slew at every register clock pin (typical corner)
     - at most 150 ps
   * - Hold buffer area
     - under 10% of cell area

Hold in every mode is repaired three times: on the placed tree, one session for each mode
and corner; on the routed database with extracted wires, after the ECO's SRAM pin pass and
setup sizing; and once more on the extraction of the ECO's routing, after the same pass and
sizing have run again on it. A hold session sees one corner, so its delay cells can take a
path past its setup limit at the slow corner, and the second sizing works on those paths
(in ``runW`` two delay cells had put a hysteresis partial product at -0.898 ns on the first
round's routing). The routed sessions read
the extraction with its capacitance scaled by 1.12 at the slow corner and 0.88 at the fast
one, and a func session at the typical corner follows them. Each routed session repairs
inside an incremental global routing, so that only the nets it changes get new guides, and
only the new buffers may move. The first routed round keeps a margin of 0.12 ns, since the
detailed router then routes every net again inside its guides. The second round keeps
0.03 ns, for the difference between the flow's extraction and sign-off's, and routes again
only if it has changed a cell or a net (``flow/eco_prepare.tcl``, ``flow/eco_setup.tcl``,
``flow/hold_mode.tcl``, ``flow/eco.tcl``). The SRAM pin pass runs before the first round on
the slow corner's extraction, so that the macro pins meet their load and slew limits on the
routed wires.

``tx_clk`` leaves from a flop in the output stage next to the east pads.

Power grid
----------

A core ring on TopMetal1 and TopMetal2 is fed by the 6 VDD and 6 VSS pads (one pair each on
the west and east sides and two pairs each on the north and south sides). Every supply pad
is linked to the ring by its own strip of top metal: VDD on TopMetal2, VSS on TopMetal2 at
the west and east pads and on TopMetal1 under a TopMetal2 cover at the north and south pads,
where a TopMetal1 link would otherwise cross the pad's VSS rail. The kit asks for a slit in
any TopMetal1 or TopMetal2 shape wider than 30 um (Slt.c), so each link is drawn as parallel
straps at most 25 um wide and 5 um apart (the TM2.bR space for wide lines that run side by
side), 40 to 55 um of metal in all. At the MBIST load of about 116 mA on VDD that is five
times what the technology LEF's current density asks even if one pad carried it all.

Straps run on TopMetal1 (vertical) and TopMetal2 (horizontal), as the technology LEF orients
them, and Metal1 follows the rows. Horizontal Metal5 straps cross each macro's vertical
Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``), since the macros use metal up to
Metal4. Signals use Metal1 to Metal5. The ring is a pair of 8 um wide rings with 5 um
between them, 4.5 um outside the core. The kit's recommended rule TM2.bR asks for 5 um
beside a TopMetal2 line wider than 5 um over a run of more than 50 um, and the north and
south ring segments run side by side across the whole core. Most of the MBIST drop of the first grid lay in the
top-metal mesh across the core rather than in the stacks down to Metal1, so the top straps
are wide. They take no signal track, and they cover about 60% of each top metal, under the
70% density limit (TM1.d, TM2.d). Each stack down to Metal1 is held to five via columns.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Part
     - Width (um)
     - Pitch (um)
     - Direction
   * - TopMetal1 straps
     - 12
     - 37.8
     - vertical
   * - TopMetal2 straps
     - 24
     - 75.6
     - horizontal
   * - Metal5 straps over the macros
     - 2
     - 12
     - horizontal
   * - Metal1 rails
     - 0.44
     - 3.78
     - horizontal

Static drop must stay within 2% of the supply on each rail at 1.25 times the sustained
full-frame power. Static drop scales with current, so at the workload's own power the limit
is 2.0 / 1.25 = 1.6%. The design is one flat level, so the whole budget belongs to it. We
share it out when sizing the grid as follows, at the workload's power:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Part of the path
     - Share of the supply
   * - Pad cells, pad ring rails and core ring (bond wires excluded)
     - 0.4%
   * - TopMetal1 and TopMetal2 straps
     - 0.4%
   * - Vias down to Metal1, Metal5 straps over the macros, Metal1 rails
     - 0.8%
   * - Total
     - 1.6%

The IR script also holds the drop within 2% in scan shift and in MBIST. The sustained
workload run gives the activity. It loads a dense random coefficient matrix, the hysteresis
weights and the creep coefficients over SPI bursts (about 10.5 ms of simulated time for the
matrix) and then sends back-to-back frames, and its power window starts after loading, so
the activity is that of full frames rather than of a cleared matrix.

Antennas
--------

The SRAM abstracts give each pin its gate area and the macro's own wire, but the GDS holds
more than ``check_antennas`` sees. The antenna rule counts the metal that joins a gate
before a diode or a driver does, and a read data output joins its net only through the
macro's own metal, so a gate that it drives is unprotected below that layer. An input's own
wire inside the macro takes up to 41% of the ratio. The router's repair works on the
abstract and leaves such nets over the limit (227 to 250 on Metal3 and Metal4 at four SRAM
address inputs in round fourteen's layout).

Every SRAM input therefore gets an ``sg13g2_antennanp`` of its own, and so does every gate
that an SRAM output drives. The pads' abstracts carry no antenna values at all, so their
inputs and the gates that their outputs drive get diodes too. The diodes are placed in the
global routing stage, after its repairs, with every other cell locked, and each keeps the
name of its gate in a property. A diode that lands more than 100 um from a macro or pad
input, or more than 30 um from a gate that such an output drives, is taken out again,
because a far diode hangs a long stub on the net. A macro's halo keeps every diode at least
20 um from a macro pin, and where a macro faces another across the 40 um between their
halos (the receive and output buffers over the hysteresis states) the nearest free sites
lie a few hundred microns away. Before this limit the diodes of ``runT`` stood up to
329 um from their gates, and the read data nets of the output buffer carried up to 109 fF
against 64 fF on its main routing. In ``runW`` the stage gave 4,430 of 4,982 gates a diode,
at a median of 34.6 um from the gate and 100 um at most, and took out 552. Those gates go
without, and on the final GDS of ``runW`` one of them is over the ratio: 272 on Metal3 inside
``u_rx_buffer`` by ``B_ADDR[5]``, whose pins face ``hyst_state_0`` across the halos.

The ECO keeps each diode with its gate. When a repair puts a buffer in front of a gate,
the diode moves onto the gate's new net where it stands, and only the gates that the ECO
adds to these nets (the input of a new SRAM output buffer or of a hold buffer) get new
diodes, under the same limits. In ``runW`` the ECO moved 820 diodes onto their gates' new
nets in its SRAM pin and setup pass and 9 after its hold sessions, and added 28 and 4
diodes; the 538 gates that had found no site within the limit in the global routing stage
found none again. The first ECO of ``runT`` had a second diode pass instead, which gave a new diode to every gate on these nets that had none on its own net.
The SRAM input buffers had moved 907 macro pins onto new nets and left their diodes on the
driver's side, so the pass placed 907 diodes, at a median of 51 um from their gates, and the
antenna repair after it found no site for its own diodes (DPL-0036). That pass was dropped.
An antenna repair diode that finds no site is taken out, and its net is left to the routed
antenna rounds.

The project's own check ``scripts/gds_rules.py antenna`` runs the kit's antenna deck on the
final GDS with the macros' metal and gates counted and with each diode or driver counted
only from the layer that joins it, against the kit's limit of 200. ``scripts/gds_rules.py
recommended`` runs the kit's recommended rules (TM2.bR among them), which the sign-off DRC
leaves out. Note that the kit's TM2.bR measures the layer against its own lines wider than
5 um, and it reported nothing for two plain 8 um rectangles 3 um apart. It found them once
one of them ran on as a narrower line.
