Bobbinet-DMC interface specification
====================================

Seen from its pins, Bobbinet-DMC receives frames of 128 signed 16-bit mirror commands on a
forwarded-clock link on the west side and sends frames of 128 unsigned 16-bit drive codes on
a forwarded-clock link on the east side. A host configures it and loads its coefficient
memories over SPI on the north side. A test controller reaches the memory BIST through an
IEEE 1149.1 TAP on the south side, where the core clock, the reset and the test-mode pin
also enter.

Throughout this document ``LANES`` is the value read from the ``LANES`` register, which is
4 in this chip (the RTL also builds with 8). ``P = 16384 / LANES`` is the frame period in
core cycles, 4,096 at 4 lanes, and a core cycle is one period of ``clk`` (8.333 ns at
120 MHz). ``START_MARGIN`` is ``250 - 47 - 4*LANES`` core cycles, 187 at 4 lanes, and the
specification derives it under Latency and throughput budget.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 15 6 8 12 31 28

   * - Pin
     - Dir
     - Side
     - Clock
     - Functional mode (``test_mode`` = 0)
     - Test mode (``test_mode`` = 1)
   * - ``clk``
     - in
     - south
     -
     - Core clock, 120 MHz. First pad east of the southwest corner.
     - ``clk_core`` scan clock, 25 MHz
   * - ``rst_n``
     - in
     - south
     - async
     - Chip reset, active low
     - Drives every asynchronous reset of the scanned logic
   * - ``test_mode``
     - in
     - south
     - static
     - Tied 0
     - 1
   * - ``trst_n``
     - in
     - south
     - async
     - TAP reset, active low
     - Held 0
   * - ``tck``
     - in
     - south
     -
     - TAP clock, 20 MHz at most, test only
     - Not used
   * - ``tms``, ``tdi``
     - in
     - south
     - ``tck`` rise
     - TAP mode select and data in
     - Not used
   * - ``tdo``
     - out
     - south
     - ``tck`` fall
     - TAP data out
     - 0
   * - ``rx_clk``
     - in
     - west
     -
     - Link-in clock, 60 MHz, free-running while frames are sent
     - ``clk_rx`` scan clock, 25 MHz
   * - ``rx_valid``
     - in
     - west
     - ``rx_clk``
     - Word valid
     - Scan enable
   * - ``rx_sof``
     - in
     - west
     - ``rx_clk``
     - First word of a frame
     - Functional input
   * - ``rx_data[7:0]``
     - in
     - west
     - ``rx_clk``
     - Command word, low byte
     - Scan inputs of chains 0 to 7
   * - ``rx_data[15:8]``
     - in
     - west
     - ``rx_clk``
     - Command word, high byte
     - Functional inputs
   * - ``tx_clk``
     - out
     - east
     - ``clk``/2
     - Forwarded link-out clock, 60 MHz
     - Divider flop output
   * - ``tx_valid``
     - out
     - east
     - ``tx_clk``
     - Word valid
     - Functional output
   * - ``tx_sof``
     - out
     - east
     - ``tx_clk``
     - First word of a frame
     - Functional output
   * - ``tx_data[7:0]``
     - out
     - east
     - ``tx_clk``
     - Drive code, low byte
     - Scan outputs of chains 0 to 7
   * - ``tx_data[15:8]``
     - out
     - east
     - ``tx_clk``
     - Drive code, high byte
     - Functional outputs
   * - ``spi_sclk``
     - in
     - north
     -
     - SPI clock, 25 MHz at most, mode 0
     - ``clk_spi`` scan clock, 25 MHz
   * - ``spi_csn``
     - in
     - north
     - ``spi_sclk``
     - Chip select, active low
     - Functional input
   * - ``spi_mosi``
     - in
     - north
     - ``spi_sclk``
     - Data in
     - Functional input
   * - ``spi_miso``
     - out
     - north
     - ``spi_sclk``
     - Data out, always driven
     - Functional output
   * - ``sts_irq``
     - out
     - north
     - async level
     - Interrupt, active high
     - Functional output
   * - ``sts_ready``
     - out
     - north
     - async level
     - High when the core accepts frames and memory accesses
     - Functional output

Inputs use ``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut16mA``. Every output is specified
into 10 pF. The supply pads are 6 VDD and 6 VSS for the core (one of each on the west and east
sides, two of each on the north and south sides) and 4 IOVDD and 4 IOVSS for the pad ring
(one of each per side), 72 pads in all with the 52 signal pads.

Link in
-------

Framing
~~~~~~~

A frame is 128 words, ``cmd[0]`` to ``cmd[127]`` in column order. Word 0 has
``rx_valid`` = 1 and ``rx_sof`` = 1, and words 1 to 127 have ``rx_valid`` = 1 and
``rx_sof`` = 0. ``rx_valid`` may be low for any number of cycles between words. Inputs are
sampled on the rising edge of ``rx_clk``, and ``rx_sof`` is ignored while ``rx_valid`` is
low.

The receiver treats irregular input as follows:

* A word with ``rx_sof`` = 1 inside a frame discards the partial frame, counts one link
  error and starts a new frame at word 0. The new frame takes the buffer half of the
  discarded one. If that frame had none, the new one needs a free half like any start of
  frame.
* A valid word without ``rx_sof`` outside a frame is ignored and counts one link error. Each
  such word counts.
* A frame whose ``rx_sof`` finds no free buffer half, or finds the core not ready, is
  dropped whole and counts one overrun. Its words 1 to 127 are consumed without further
  counts, and the two rules above still apply inside it.
* The receiver is held in reset during ``rst_n``, the clear and BIST, and nothing is
  sampled then. A frame sent wholly inside that time leaves no trace and counts nothing.
  Each word that arrives after the release without its start of frame counts one link
  error, as above. A link error or overrun that the receiver samples within 10 core cycles
  before ``sts_ready`` falls for a clear or BIST may go uncounted.

The receiver is released when the clear ends. It first passes its reset synchronizer and
then the synchronizer of the core's ready level, so it accepts a start of frame from the
fourth rising ``rx_clk`` edge after the release, or from the fifth when the release falls
close to the first edge. A start of frame on an earlier edge is either not sampled or drops
its frame as an overrun. ``sts_ready`` rises
12 core cycles (100 ns) after the release. With ``rx_clk`` at 60 MHz the fifth edge comes
within 83 ns, so a host that waits for ``sts_ready`` before it starts a frame never loses
one. For example, if a
clear ends while a frame is on the link, that frame is not received, and each of its
remaining words that the released receiver samples counts one link error.

Timing
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Value
   * - ``rx_clk`` period
     - 16.667 ns (60 MHz) within the host crystal's tolerance. It may stop between frames
       after two rising edges beyond the one that samples word 127, and it gives two rising
       edges before the first start of frame after it starts again.
   * - ``rx_valid``, ``rx_sof``, ``rx_data`` at the pins
     - Change between 0 and 7.5 ns after a rising ``rx_clk``, so they are stable from
       7.5 ns after one rising edge until the next rising edge, which samples them

Rate
~~~~

The host must start at most one frame per frame period. Two consecutive ``rx_sof`` words,
and the last words of two consecutive frames, must be at least ``P`` core cycles apart
(34.13 us at 4 lanes with a 120 MHz core clock).
With exact 60 MHz and 120 MHz clocks that is one frame every 2,048 ``rx_clk`` cycles. Since
the two clocks come from different crystals, a host at that nominal rate is sometimes
slightly fast. It then loses an occasional frame by the start-margin rule below and never
receives a late one.

Link out
--------

Framing
~~~~~~~

Each delivered frame is sent as one burst of 128 words, the drive codes of actuators 0 to
127 in order, one word per ``tx_clk`` period without gaps. ``tx_valid`` is 1 for each of the
128 words and ``tx_sof`` is 1 with word 0 only. Between bursts ``tx_valid``, ``tx_sof`` and
``tx_data`` are 0. Bursts of consecutive frames start at least ``P`` core cycles apart, so
at 4 lanes a burst of 256 core cycles is followed by at least 3,840 idle core cycles.

A clear, a BIST start or ``rst_n`` ends a burst in progress. A clear or a BIST start ends
the burst within eight core cycles of ``sts_ready`` falling. The words already sent are
correct, and the rest of that frame is never sent. The receiving side must discard a burst
of fewer than 128 words.

Timing
~~~~~~

``tx_clk`` is ``clk`` divided by 2 (60 MHz, 50% duty). It runs whenever the core is out of
reset, also between bursts and during the clear and BIST, and it is held low during
``rst_n``. Every word is launched on the ``clk`` edge that raises ``tx_clk``, so the data
pins change only after a rising ``tx_clk`` and the DAC samples the word on the following
rising ``tx_clk``.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Value at the pins, against rising ``tx_clk`` at its pin
   * - ``tx_valid``, ``tx_sof``, ``tx_data`` setup
     - Stable at least 8.3 ns before the rising ``tx_clk`` that samples them
   * - ``tx_valid``, ``tx_sof``, ``tx_data`` hold
     - Do not change before the rising ``tx_clk`` that launches the next word (0 ns)

Latency and overrun
-------------------

The latency of a frame runs from the rising ``rx_clk`` edge that samples its word 127 to
the rising ``tx_clk`` edge with which drive code 127 of the same frame is launched, counted
in core cycles. Every delivered frame has a latency of at most ``P + 250`` core cycles
(4,346 at 4 lanes). The wait for a free MAC sweep is part of it, and a frame is dropped
rather than delivered late.

A frame is lost as an overrun in two ways. Each adds one to ``OVERRUN_COUNT`` and sets
``IRQ_STATUS.overrun``, and neither affects the frames before or after it.

1. No free half at the start of frame. The receiver has two buffer halves, one for the frame
   being swept and one for the next. A third frame that starts before the swept frame has
   freed its half, at the start of its last pass, is dropped at its ``rx_sof``.
2. Start margin exceeded. A complete frame whose sweep has not started within
   ``START_MARGIN`` core cycles of the moment the core saw it complete is dropped and its
   half is freed. Halves are freed in the order in which frames claimed them, so while
   another frame is being swept, the dropped frame's half comes free only after the swept
   frame has freed its own at the start of its last pass.

A host within the rate limit never meets the first kind and meets the second only when it
runs fast. For example, a host that is 20 core cycles per frame fast delivers ten frames
with waits growing from 0 to 180 cycles, loses the eleventh, and starts again from zero.
The wait of a frame is known only to within two core cycles, because the frame passes a
synchronizer, so a testbench that predicts drops allows that much.

A dropped frame sends no burst and does not update the hysteresis or creep states, so the
next delivered frame is computed as if the dropped one had never arrived.

SPI
---

Transfers
~~~~~~~~~

SPI runs in mode 0 with ``spi_csn`` active low. A transfer starts when CSn falls. Bits are
sent MSB first, and the rising ``spi_sclk`` edges after CSn falls are numbered 1, 2, 3 and
so on. MOSI is sampled on rising edges. MISO is launched on rising edges as well, so the
host samples each MISO bit on the rising edge after the one that launched it.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Rising edges
     - Meaning
   * - 1 to 8
     - Command byte: 0x02 write, 0x03 read. Any other value makes the target ignore the rest
       of the transfer.
   * - 9 to 24
     - 16-bit start address ``A``
   * - Write: ``25+16n`` to ``40+16n``
     - Data word ``n`` on MOSI. At edge ``40+16n`` the write of that word to address
       ``A+n`` is requested.
   * - Read: 24
     - The read of ``A`` is requested.
   * - Read: 25 to 40
     - Dummy word of 16 bits, MOSI ignored
   * - Read: ``40+16n``
     - The data of ``A+n`` is loaded into the output register, or 0x0000 if the core has not
       answered yet, and the read of ``A+n+1`` is requested.
   * - Read: ``40+16n`` to ``55+16n``
     - Bit ``b`` of word ``n`` is launched on edge ``40+16n+(15-b)`` and sampled by the host
       on edge ``41+16n+(15-b)``.

A write of ``N`` words takes ``24 + 16N`` rising edges and a read of ``N`` words
``40 + 16N``. Word ``n`` of a burst goes to address ``A+n`` modulo 2^16, so a burst can cross
from one region of the map into the next. MISO is 0 outside read data. Reads have no side
effects, so the read that a burst requests ahead of the last word does no harm.

CSn high ends a transfer at any time. A partial word has no effect, while every word
completed before (edge ``40+16n`` reached) is written.

For example, writing 14 to ``ROW_SHIFT`` sends 0x02, 0x80, 0x08, 0x00, 0x0E on MOSI over 40
rising edges. Reading ``STATUS`` sends 0x03, 0x80, 0x02 and a dummy word of 16 bits, and the
host then samples the 16 bits of ``STATUS``, MSB first, on edges 41 to 56.

Timing
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Item
     - Value
   * - ``spi_sclk`` period
     - 40 ns at least
   * - ``spi_mosi``, ``spi_csn`` at the pins
     - Change between 0 and 18 ns after a rising ``spi_sclk`` (stable from 18 ns after one
       rising edge until the next)
   * - ``spi_miso`` at the pin
     - Stable from 20 ns before the rising edge that samples it until that edge
   * - CSn falling to the first rising ``spi_sclk``
     - 20 ns at least
   * - Last rising ``spi_sclk`` to CSn rising
     - 20 ns at least (a mode 0 host meets this by raising CSn after the last falling edge)
   * - CSn high between transfers
     - 40 ns at least

Access time
~~~~~~~~~~~

Each request crosses into the core, where the register file performs it in the next free
cycle of the memory or register concerned. A write is performed within 64 core cycles of the
edge that completes its word.

A read is requested 16 SCLK periods before its data is loaded, at edge 24 for the first word
and at edge ``40+16n`` for word ``n+1``. The answer comes back as an acknowledge toggle
through a two-flop synchronizer on SCLK, which must hold it by the load edge, so the core
has 14 SCLK periods to answer. At 25 MHz that is 560 ns or 67 core cycles. The slowest
answer comes from the weight and creep memories, which frames keep busy for 16 and 20
consecutive core cycles in every 128. With the request synchronizer and the access itself, a
read is answered within about 30 core cycles (about 46 if the RTL is built with 8 lanes), so
every address can be read at the full SCLK rate during traffic. The dummy word is there for
this deadline. With a dummy byte the first word would have only six periods, which the
weight and creep memories could miss.

Address map
-----------

Addresses and data are 16 bits. Memory words are 16-bit fields, written through the macro's
bit mask so that a write never disturbs the other fields of the same macro word.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Address
     - Contents
     - Index
   * - 0x0000 to 0x3FFF
     - Coefficient ``C[r][j]``
     - ``r = A[13:7]``, ``j = A[6:0]``, so ``A = 128r + j``
   * - 0x4000 to 0x47FF
     - Hysteresis weight ``W[a][i]``
     - ``a = A[10:4]``, ``i = A[3:0]``, so ``A = 0x4000 + 16a + i``
   * - 0x4800 to 0x49FF
     - Creep coefficients
     - ``a = A[8:2]``, ``k = A[1] + 1``, ``A[0]`` = 0 for ``ALPHA[a][k]`` and 1 for
       ``BETA[a][k]``, so ``A = 0x4800 + 4a + 2(k-1) + A[0]``
   * - 0x8000 to 0x80FF
     - Registers
     - Below
   * - Any other
     - Nothing
     - Writes are ignored and reads return 0

The creep and hysteresis states are not mapped. Memory contents survive ``rst_n`` and are
undefined after power-up, so the host loads them or starts a clear with ``clear_all``.

Registers
~~~~~~~~~

Registers keep their values through a clear and through BIST, and ``rst_n`` returns them to
the reset values below. Unused bits read 0 and ignore writes. Addresses in 0x8000 to 0x80FF
that are not listed behave like unmapped addresses.

.. list-table::
   :header-rows: 1
   :widths: 11 20 10 10 49

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - 0x8000
     - ``ID``
     - RO
     - 0xB0B1
     - Part number
   * - 0x8001
     - ``CONTROL``
     - W
     -
     - Bit 0 ``clear``: writing 1 starts a clear. Bit 1 ``clear_all``: with bit 0, the clear
       also zeroes the coefficients, weights and creep coefficients. Reads 0.
   * - 0x8002
     - ``STATUS``
     - RO
     -
     - Bit 0 ready (as ``sts_ready``), bit 1 clear active, bit 2 sweep active, bit 3 BIST
       active, bit 4 BIST done, bit 5 BIST pass
   * - 0x8003
     - ``IRQ_STATUS``
     - R/W1C
     - 0
     - Bit 0 overrun, bit 1 link error, bit 2 frame sent (its burst starts), bit 3 clear
       done. Writing 1 clears a bit.
   * - 0x8004
     - ``IRQ_ENABLE``
     - R/W
     - 0
     - Bits 3:0 enable the bits of ``IRQ_STATUS``. ``sts_irq`` is high while any enabled bit
       is set.
   * - 0x8005
     - ``OVERRUN_COUNT``
     - RO
     - 0
     - Overruns of both kinds, saturating at 0xFFFF. Any write clears it.
   * - 0x8006
     - ``LINK_ERROR_COUNT``
     - RO
     - 0
     - Link errors, saturating at 0xFFFF. Any write clears it.
   * - 0x8007
     - ``FRAME_COUNT``
     - RO
     - 0
     - Delivered frames (bursts started), wraps at 0xFFFF
   * - 0x8008
     - ``ROW_SHIFT``
     - R/W
     - 0
     - Bits 4:0, right shift of the row sum
   * - 0x8009
     - ``HYST_SHIFT``
     - R/W
     - 0
     - Bits 4:0, right shift of the hysteresis sum
   * - 0x800A
     - ``OUT_OFFSET``
     - R/W
     - 0
     - Signed 16-bit offset added to every drive code
   * - 0x800B
     - ``CLAMP_LOW``
     - R/W
     - 0x0000
     - Lowest drive code
   * - 0x800C
     - ``CLAMP_HIGH``
     - R/W
     - 0xFFFF
     - Highest drive code
   * - 0x800D
     - ``LANES``
     - RO
     - 4
     - Number of MAC lanes (8 when the RTL is built so)
   * - 0x8010
     - ``THRESHOLD_0``
     - RO
     - 0
     - Threshold ``R_0``, fixed at 0
   * - 0x8011 to 0x801F
     - ``THRESHOLD_1`` to ``_15``
     - R/W
     - 0
     - Bits 14:0, threshold ``R_i`` for ``i = A - 0x8010``

Ready means that the core is not in reset, clear or BIST. Sweep active is 1 from the first
to the last step of a sweep. BIST done is 1 from the end of a run until the next start or
``rst_n``, and BIST pass is 1 when done is 1 and no macro failed.

Arithmetic
----------

All signed values are two's complement. Two operators are used:

* ``rs(x, n)`` is ``x`` for ``n`` = 0 and ``(x + 2^(n-1)) >>> n`` otherwise, where ``>>>``
  is the arithmetic right shift. It rounds to nearest with ties toward plus infinity, so
  ``rs(3, 1)`` = 2, ``rs(-3, 1)`` = -1 and ``rs(-5, 1)`` = -2.
* ``sat16(x)`` clamps ``x`` to -32,768 to 32,767.

.. list-table::
   :header-rows: 1
   :widths: 26 18 56

   * - Quantity
     - Format
     - Source or rule
   * - ``cmd[j]``
     - signed 16
     - Link-in word ``j``
   * - ``C[r][j]``
     - signed 16
     - Coefficient memory
   * - ``acc_r``
     - signed 40
     - Sum over ``j`` of ``C[r][j] * cmd[j]``, exact. It cannot overflow, since 128
       products of at most 2^30 need 39 bits.
   * - ``x_r``
     - signed 16
     - ``sat16(rs(acc_r, ROW_SHIFT))``
   * - ``R_i``
     - unsigned 15
     - ``THRESHOLD_i``, with ``R_0`` = 0
   * - ``y[a][i]``
     - signed 16
     - Operator state. New value ``min(max(y_old, x - R_i), x + R_i)`` with ``x = x_a``,
       computed in 18 bits. The result always fits in 16 bits.
   * - ``W[a][i]``
     - signed 16
     - Weight memory
   * - ``h_acc``
     - signed 36
     - Sum over ``i`` of ``W[a][i] * y_new[a][i]``, exact
   * - ``v_a``
     - signed 16
     - ``sat16(rs(h_acc, HYST_SHIFT))``
   * - ``S[a][k]``, ``k`` = 1, 2
     - signed 16
     - Creep state
   * - ``ALPHA[a][k]``
     - unsigned 16
     - Creep rate, a fraction of 2^16
   * - ``BETA[a][k]``
     - signed 16
     - Creep gain, a fraction of 2^15
   * - ``e_k``
     - signed 17
     - ``v_a - S[a][k]``, with the old state
   * - ``y_a``
     - signed 16
     - ``sat16(v_a + rs(BETA_1*e_1 + BETA_2*e_2, 15))``, with the old states
   * - ``S_new[a][k]``
     - signed 16
     - ``S[a][k] + rs(ALPHA_k*e_k, 16)``. It always fits in 16 bits.
   * - ``t``
     - signed 18
     - ``y_a + OUT_OFFSET``
   * - ``code_a``
     - unsigned 16
     - ``min(max(t, CLAMP_LOW), CLAMP_HIGH)``, compared as integers. If ``CLAMP_LOW`` is
       above ``CLAMP_HIGH`` the code is ``CLAMP_HIGH``.

Actuator ``a`` takes row ``a`` of the matrix, so ``x_a`` is ``x_r`` for ``r = a``. States
change only for delivered frames, and the clear sets every ``y`` and ``S`` to 0.

Worked example
~~~~~~~~~~~~~~

Take actuator 5 after a clear, with ``ROW_SHIFT`` = ``HYST_SHIFT`` = 14,
``THRESHOLD_1`` = 4,000, ``W[5][0]`` = 16,384, ``W[5][1]`` = -4,096 and every other
threshold and weight 0. The creep coefficients are ``ALPHA`` = (6,554, 655) and
``BETA`` = (1,638, 3,277), and the output registers are ``OUT_OFFSET`` = 16,384,
``CLAMP_LOW`` = 0x0400 and ``CLAMP_HIGH`` = 0xF000. Row 5 has ``C[5][0]`` = 20,000 and
``C[5][1]`` = 7,000, and every other coefficient of the row is 0. Two frames arrive with
``cmd[1]`` = -3,000 and ``cmd[0]`` = 12,000, then 10,000.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Step
     - Frame 1
     - Frame 2
   * - ``acc_5``
     - 240,000,000 - 21,000,000 = 219,000,000
     - 200,000,000 - 21,000,000 = 179,000,000
   * - ``x_5``
     - (219,000,000 + 8,192) >>> 14 = 13,367
     - 10,925
   * - ``y[5][0]``, ``y[5][1]``
     - 13,367 and min(max(0, 9,367), 17,367) = 9,367
     - 10,925 and min(max(9,367, 6,925), 14,925) = 9,367
   * - ``h_acc``
     - 219,004,928 - 38,367,232 = 180,637,696
     - 178,995,200 - 38,367,232 = 140,627,968
   * - ``v_5``
     - 11,025
     - 8,583
   * - ``e_1``, ``e_2``
     - 11,025 and 11,025
     - 8,583 - 1,103 = 7,480 and 8,583 - 110 = 8,473
   * - ``BETA`` sum, rounded
     - 54,187,875, rs 15 gives 1,654
     - 40,018,261, rs 15 gives 1,221
   * - ``y_5``
     - 12,679
     - 9,804
   * - ``S_1``, ``S_2`` after
     - 0 + 1,103 and 0 + 110
     - 1,103 + 748 = 1,851 and 110 + 85 = 195
   * - ``t``, code
     - 29,063, code 0x7187
     - 26,188, code 0x664C

In frame 2 operator 1 keeps its state of 9,367, because the input fell by less than twice
its threshold. With ``ROW_SHIFT`` = 12 frame 1 would give ``rs`` = 53,467 and
``x_5`` = 32,767 after saturation, and with ``CLAMP_HIGH`` = 0x6000 its code would be
0x6000.

TAP
---

The TAP follows IEEE 1149.1 without boundary scan. The instruction register has 4 bits,
captures 0b0001, and holds ``IDCODE`` after reset and in Test-Logic-Reset. TMS and TDI are
sampled on the rising edge of ``tck``. TDO changes on the falling edge, shows bit 0 of the
selected register in Shift-IR and Shift-DR and is 0 in every other state. It is never high
impedance.

The instruction register and the ``SCAN`` and ``BIST`` registers update on the rising
``tck`` edge that leaves Update-IR or Update-DR, half a period later than the falling edge
that the standard names. Nothing at the pins shows the difference, because the next use of
the new value comes at a later rising edge.

.. list-table::
   :header-rows: 1
   :widths: 12 12 9 67

   * - Code
     - Name
     - Length
     - Capture and update
   * - 0b0001
     - ``IDCODE``
     - 32
     - Captures 0x1B0B1001: version 0x1 in bits 31:28, part 0xB0B1 in bits 27:12,
       manufacturer field 0x000 in bits 11:1, bit 0 = 1.
   * - 0b0100
     - ``SCAN``
     - 1
     - Captures the clock-gate override. Update sets it, and 1 holds every functional clock
       gate open. The override reaches the gates without a synchronizer, so it is set
       before a test and held while the gated logic runs. Test-Logic-Reset clears it.
   * - 0b1000
     - ``BIST``
     - 17
     - Captures the BIST status below. Update with bit 0 = 1 starts a run and is ignored
       while one is busy.
   * - 0b1111
     - ``BYPASS``
     - 1
     - Captures 0. Every unlisted code also selects ``BYPASS``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - ``BIST`` bit
     - Meaning (shifted out LSB first)
   * - 0
     - busy, a run is in progress
   * - 1
     - done, the last run has finished
   * - 2
     - pass, done and no macro failed
   * - 3 + ``m``
     - fail of macro ``m``: 0 to 7 ``u_coef_bank_0`` to ``u_coef_bank_7``, 8
       ``u_hyst_weights``, 9 ``u_hyst_state_0``, 10 ``u_hyst_state_1``, 11
       ``u_creep_memory``, 12 ``u_rx_buffer``, 13 ``u_out_buffer``

Pass and the fail bits read 0 unless done is 1. From the Update-DR that starts a run, busy
reads 1 until the run ends, so no capture after a start shows the previous run's result.
This holds also when ``tck`` stops in between, because the core returns the start to the
TAP one core cycle after done rises. Busy therefore falls only after done has reached the
TAP, and after a stop of ``tck`` the status is current from the second rising edge. Neither
``trst_n`` nor Test-Logic-Reset ends busy while a run goes on. The tester polls until done
is 1.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - ``tck`` period
     - 50 ns at least
   * - ``tms``, ``tdi`` at the pins
     - Change between 0 and 20 ns after a rising ``tck``
   * - ``tdo`` at the pin
     - Stable from 20 ns before the falling ``tck`` after the one that launched it until
       that edge, where the tester strobes it

The output pad alone needs 4.1 to 4.4 ns into 10 pF at the slow corner, which is why the
tester strobes TDO a full period after it changes.

Memory BIST
~~~~~~~~~~~

A run is started by loading ``BIST`` into the instruction register and shifting a 1 into bit
0 of the data register. The core starts within four core cycles of the rising ``tck`` edge
that leaves Update-DR and then runs March C- on all 14 macros in three phases at core speed.
``done`` rises 15,369 core cycles after the start and takes two or three ``tck`` cycles to
reach the TAP. A clear of 512 core cycles follows, and ``sts_ready`` rises 12 core cycles
after its end.

While a run and its clear last, ``sts_ready`` is low, the link receiver is held in reset, no
burst is sent, SPI memory writes are lost and SPI memory reads return 0. Registers remain
accessible. Afterwards every memory holds zeros, so the host reloads the coefficients,
weights and creep coefficients before sending frames. Registers keep their values.

Resets and clear
----------------

Each reset can be used alone. The table gives what each one does and its minimum length.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Reset
     - Minimum
     - Effect
   * - ``rst_n`` low
     - 200 ns, with ``clk`` running
     - Resets the core, the link receiver, the SPI target and the TAP. Registers take their
       reset values and the counters return to 0. Memory contents are kept. ``tx_clk``,
       ``tx_valid``, ``tx_sof``, ``tx_data``, ``sts_ready``, ``sts_irq``, ``spi_miso`` and
       ``tdo`` go to 0 within six core cycles.
   * - ``trst_n`` low
     - 50 ns, ``tck`` need not run
     - Resets the TAP to Test-Logic-Reset with ``IDCODE`` selected and clears the clock-gate
       override. A BIST run and its results are not affected.
   * - ``spi_csn`` high
     - 40 ns
     - Resets the SPI framing (bit counter, shift register, MISO) and ends a transfer. A
       write already requested is still performed.

``rst_n`` is asynchronous at the pin, but the core samples it on ``clk``, so ``clk`` must run
during the reset. The core first blocks every memory enable and resets its logic one cycle
later, so a memory write in flight is either completed or not performed and no other memory
word changes. That takes eight core cycles (67 ns) from the pin with margin. The 200 ns
minimum also covers two ``rx_clk`` cycles for the receiver's reset path and leaves a factor
of two. ``rx_clk`` and ``spi_sclk`` need not run.

After ``rst_n`` rises:

* The core leaves reset four or five core cycles later and runs the clear. ``sts_ready``
  rises about 528 core cycles (4.4 us) after ``rst_n`` rises.
* A transfer is accepted if CSn falls at least 20 ns after ``rst_n`` rises while CSn is high.
  If CSn is low when ``rst_n`` rises, the rest of that transfer is ignored and SPI starts
  again with the next CSn fall.
* Frames are accepted by the rule under Link in.
* The TAP is in Test-Logic-Reset. ``tck`` may rise 20 ns after the later of ``rst_n`` and
  ``trst_n``.

The clear is started by a write of 1 to ``CONTROL.clear``, by the release of ``rst_n`` and by
the end of a BIST run. The written clear starts within 64 core cycles of the SPI edge that
completes the word. It lasts 512 core cycles, during which ``STATUS`` bit 1 is 1 and the
receiver is held in reset. ``sts_ready`` is low from the start of the clear until 12 core
cycles after its end. It discards every frame in the chip,
ends a burst in progress, sets every hysteresis and creep state to 0 and zeroes the out
buffer. With ``clear_all`` it also zeroes the coefficients, weights and creep coefficients.
At its end it sets ``IRQ_STATUS.clear_done``. Discarded frames count neither as overruns nor
as delivered.

Concurrent requests
-------------------

Where two requests meet on one address or resource, the outcome is as follows. "Order free"
means that either order can happen and both results are correct.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - SPI write to a coefficient, weight or creep coefficient used by the frame in progress
     - Order free for that frame. Each value is used once per frame and that use sees the
       old or the new value. A frame whose word 127 is sampled more than 64 core cycles
       after the SPI edge that completes the write uses the new value.
   * - SPI write to a register used by the frame in progress (shifts, offset, clamps,
       thresholds)
     - Order free per use, so one frame can mix old and new values across actuators. A use
       is one quantity of the arithmetic table for one actuator (``x_a`` for ``ROW_SHIFT``,
       ``v_a`` for ``HYST_SHIFT``, ``R_i`` in ``y[a][i]``, ``t`` and ``code_a`` for
       ``OUT_OFFSET`` and the clamps), and it takes the old or the new value. From
       the same point as above every frame uses the new value. To change settings at a frame
       boundary, write them between frames.
   * - ``CONTROL.clear`` during traffic
     - As described under Resets and clear. The coefficients are kept unless ``clear_all``
       is set, and the first frame accepted afterwards is computed from zero states.
   * - BIST start during traffic
     - Frames in the chip are lost without counts, the burst in progress ends, and every
       memory is zero afterwards. The host reloads all coefficients.
   * - Frame start with no free half
     - Overrun of the first kind. The frame is dropped and counted.
   * - Frame waiting longer than ``START_MARGIN``
     - Overrun of the second kind. The frame is dropped and counted. Every delivered frame
       meets the latency limit.
   * - Host faster than one frame per ``P``
     - Frames are dropped by the two overrun rules. None is delivered late.
   * - SPI memory access during a clear or BIST
     - The write is lost and the read returns 0. A write whose 64-cycle window lies wholly
       while ``sts_ready`` is high is performed, one whose window lies wholly while it is low
       is lost, and either can happen in between. Register accesses are performed normally.
   * - ``rst_n`` falling during a memory write
     - The write is completed or not performed. No other word changes, so the coefficients,
       weights and creep coefficients survive the reset.
   * - ``rst_n`` rising during an SPI transfer
     - The rest of the transfer is ignored until CSn rises. No access is made.
   * - ``rst_n`` during a BIST run
     - The run stops with done = 0. The memories hold part of the March backgrounds and
       must be reloaded.
   * - ``trst_n`` during a BIST run
     - The run continues, and its result can be read after the TAP is set up again.
   * - BIST start while busy
     - Ignored.
   * - BIST start during a clear
     - The run starts at once and the clear stops. Every memory is zero afterwards and a
       full clear follows the run.
   * - ``CONTROL.clear`` during a clear
     - The clear restarts at address 0. ``clear_all`` applies if either request set it.
   * - ``CONTROL.clear`` during BIST
     - Ignored. The clear after the run covers it.
   * - Write of 1 to an ``IRQ_STATUS`` bit in the cycle of a new event of that bit
     - The bit stays set.
   * - Write to a counter in the cycle of a new event
     - Order free. The counter reads 0 or 1 afterwards.
   * - Read of a counter or ``STATUS`` while it changes
     - Order free. The read returns the old or the new value.
   * - CSn rising within a word
     - The partial word has no effect. Completed words are performed.
