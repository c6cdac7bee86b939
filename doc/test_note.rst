Bobbinet-DMC test note
======================

Bobbinet-DMC is tested in two ways. Full scan runs with ``test_mode`` high, through eight
chains that enter on the low byte of the link-in bus and leave on the low byte of the
link-out bus. Memory BIST runs March C- on all 14 SRAM macros at core speed with
``test_mode`` low, and it is started and read through an IEEE 1149.1 TAP on the south
side. The TAP itself is not scanned, so scan cannot disturb it, and its logic is covered by
the JTAG bench run instead. Everything here refers to the final netlist ``bobbinet.v`` and
the chain order view ``bobbinet_scan_chains.txt`` described in the hand-off document. The
views in the tree come from round fourteen's sign-off run (``runB``, commit 13de0dc), which is
not a release, and the chain table below is generated from them. The figures under Results
are those of release 1.1, from the closing run of round six (a ``make signoff`` on a clean
clone at commit 13d3c6e in build folder ``runJ``).

Test pins and modes
-------------------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Pin
     - Scan (``test_mode`` = 1)
     - BIST and JTAG (``test_mode`` = 0)
   * - ``test_mode``
     - 1
     - 0
   * - ``clk``
     - ``clk_core`` scan clock, 25 MHz
     - Core clock, 120 MHz
   * - ``rx_clk``
     - ``clk_rx`` scan clock, 25 MHz
     - Link clock, need not run
   * - ``spi_sclk``
     - ``clk_spi`` scan clock, 25 MHz
     - SPI clock, need not run
   * - ``rx_valid``
     - Scan enable, 1 for shift and 0 for capture
     - Functional input
   * - ``rx_data[7:0]``
     - Scan inputs of chains 0 to 7
     - Functional inputs
   * - ``tx_data[7:0]``
     - Scan outputs of chains 0 to 7
     - Functional outputs
   * - ``rst_n``
     - 1, drives every asynchronous reset of the scanned logic directly
     - 1 once the chip has been reset
   * - ``trst_n``
     - 0, holds the TAP in Test-Logic-Reset
     - Pulsed low for 50 ns at least, then 1
   * - ``tck``, ``tms``, ``tdi``, ``tdo``
     - Not used, ``tdo`` reads 0
     - TAP, ``tck`` at 20 MHz at most

Scan shift
~~~~~~~~~~

The tester drives ``clk``, ``rx_clk`` and ``spi_sclk`` in phase at 25 MHz (40 ns), so the
three functional domains shift as one. The scan inputs and ``rx_valid`` change between 0
and 16 ns after a rising clock edge. Each scan output is valid from 16 ns before the next
rising edge until that edge, where the tester strobes it. Every scan flop shifts on the
rising edge of its own clock pin.

While ``rx_valid`` is high, every clock gate (``sg13g2_slgcp_1``, scan enable on ``SCE``)
is open, so the gated lane and unit clocks shift with the rest. The TAP's clock-gate
override stays cleared because ``trst_n`` is low. A load or unload takes as many shift
cycles as the longest chain has flops (592 in the table below), because a lockup latch adds
no shift cycle.

Capture
~~~~~~~

In each capture cycle the tester pulses exactly one of ``clk``, ``rx_clk`` and
``spi_sclk``, and the other two stay low. The small ``rx_clk`` and ``spi_sclk`` trees
clock their flops earlier than the ``clk_core`` flops, on average by 2.0 ns and 1.3 ns at
the slow corner (sign-off ``clocks`` of the closing run). Two domains pulsed together would
therefore race on the functional paths between them. The scan constraints bound those paths
to one tester period and drop their hold check, with this rule as the reason.
A pattern set therefore has three capture procedures:

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Procedure
     - Capture pulse on
     - Held low during capture
   * - Core capture
     - ``clk``
     - ``rx_clk``, ``spi_sclk``
   * - Link capture
     - ``rx_clk``
     - ``clk``, ``spi_sclk``
   * - SPI capture
     - ``spi_sclk``
     - ``clk``, ``rx_clk``

Each procedure shifts with all three clocks, lowers ``rx_valid`` 0 to 16 ns after the
last shift edge, gives one capture pulse a tester period later, and raises ``rx_valid``
0 to 16 ns after the capture edge before the next shift. The ``scan_transition`` mode
times both scan-enable edges against these delays.

Resets in test mode
~~~~~~~~~~~~~~~~~~~

In test mode the reset synchronizers are bypassed. ``rst_n`` drives the core reset, the
link receiver reset and the SPI framing reset directly, and the SPI target's ``armed``
set is disabled, so the tester controls every asynchronous reset of the scanned logic.
The tester holds ``rst_n`` high while shifting and capturing, and ``rst_n`` is timed like a
scan input (0 to 16 ns after ``clk``). The memory block is forced on in test mode, which
holds the functional enables of every core-clocked memory port low. The BIST port
enables and port A of the receive buffer come from scan flops, though, so a capture can
still access a macro. Pattern generation should therefore treat the macro outputs as
unknown at capture.

Scan chains
-----------

The table below is generated from the chain order view ``handoff/bobbinet_scan_chains.txt``.
``make handoff`` (``scripts/chain_order.py``) wrote that view from the final database of
round fourteen's sign-off run (build folder ``runB``). Whenever the view is built again,
``python3 scripts/chain_table.py`` regenerates the table from it. Positions count every
element from the scan input, starting at 0, so a lockup latch at position 69 follows the 69
flops of its domain.

.. include:: scan_chains.inc

A lockup latch is an ``sg13g2_dllrq_1`` whose ``GATE_N`` is the clock of the domain before
it, so it is open while that clock is low and passes the bit on half a tester period after
the launching edge. Every chain ends on a ``clk`` flop. The 64 TAP flops are the only flops
of the final netlist that are not in a chain.

Each scan input passes an AND with ``test_mode`` before its chain head, and
``tx_data[7:0]`` switches to the chain ends only while ``test_mode`` is high, so the link
pins work normally in functional mode.

TAP
---

The instruction register has 4 bits. It captures 0b0001 in Capture-IR and holds ``IDCODE``
after reset and in Test-Logic-Reset. TMS and TDI are sampled on the rising edge of
``tck``, and TDO changes on the falling edge. TDO shows bit 0 of the selected register in
Shift-IR and Shift-DR, is 0 in every other state and is never high impedance. Registers
shift LSB first.

.. list-table::
   :header-rows: 1
   :widths: 12 12 10 66

   * - Code
     - Instruction
     - Length
     - Capture and update
   * - 0b0001
     - ``IDCODE``
     - 32
     - Captures 0x1B0B1001. No update.
   * - 0b0100
     - ``SCAN``
     - 1
     - Captures the clock-gate override. Update sets it, and 1 holds every functional
       clock gate open. It is a static setting, set before a test and held while the
       gated logic runs.
   * - 0b1000
     - ``BIST``
     - 17
     - Captures the BIST status. Update with bit 0 = 1 starts a run, and is ignored while
       one is busy.
   * - 0b1111
     - ``BYPASS``
     - 1
     - Captures 0. Every unlisted code also selects ``BYPASS``.

The ``SCAN`` and ``BIST`` registers and the instruction register update on the rising
``tck`` edge that leaves Update-DR or Update-IR, half a period after the falling edge that
the standard names. Nothing at the pins shows the difference.

.. list-table:: ``IDCODE`` value 0x1B0B1001
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Value
     - Field
   * - 31:28
     - 0x1
     - Version
   * - 27:12
     - 0xB0B1
     - Part number, the same as the ``ID`` register
   * - 11:1
     - 0x000
     - Manufacturer
   * - 0
     - 1
     - Fixed by IEEE 1149.1

.. list-table:: ``BIST`` data register
   :header-rows: 1
   :widths: 15 85

   * - Bit
     - Meaning
   * - 0
     - busy, a run is in progress
   * - 1
     - done, the last run has finished
   * - 2
     - pass, done and no macro failed
   * - 3 to 16
     - fail of one macro each, listed under BIST

Pass and the fail bits read 0 unless done is 1. From the Update-DR that starts a run, busy
reads 1 until the run ends, also when ``tck`` is stopped in Run-Test/Idle for the whole
run, because the core returns the start to the TAP one core cycle after done rises. Busy
therefore falls only after done has reached the TAP, and after a stop of ``tck`` the status
is current from the second rising edge. The tester polls until done is 1.

.. list-table:: TAP timing
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - ``tck`` period
     - 50 ns at least
   * - ``tms``, ``tdi``
     - Change between 0 and 20 ns after a rising ``tck``
   * - ``tdo``
     - Stable from 20 ns before the falling ``tck`` after the one that launched it, where
       the tester strobes it
   * - ``trst_n`` low
     - 50 ns at least, ``tck`` need not run
   * - First rising ``tck``
     - 20 ns after the later of ``rst_n`` and ``trst_n`` rising

Running BIST
~~~~~~~~~~~~

BIST runs in functional mode with the core clock at 120 MHz, ``test_mode`` low and
``rst_n`` high. The run does not need the chip to be idle. A run started during traffic or
during a clear takes over at once.

1. Pulse ``trst_n`` low, or clock ``tck`` five times with TMS = 1. Then TMS = 0 moves the
   TAP to Run-Test/Idle.
2. Load ``BIST``. TMS 1, 1, 0, 0 reaches Shift-IR. Shift TDI 0, 0, 0, 1 with TMS = 1 on
   the last bit, then TMS 1, 0 goes through Update-IR back to Run-Test/Idle. TDO shows
   1, 0, 0, 0 while shifting, the captured 0b0001.
3. Start the run. TMS 1, 0, 0 reaches Shift-DR. Shift 17 bits, a 1 first and then 16
   zeros, with TMS = 1 on the last bit, then TMS 1, 0 through Update-DR. The core starts
   within four core cycles of the rising ``tck`` edge that leaves Update-DR.
4. Wait in Run-Test/Idle. ``done`` rises 15,369 core cycles after the start (128 us at
   120 MHz) and takes two or three ``tck`` cycles to reach the TAP, so at 20 MHz a poll
   before about 2,600 ``tck`` cycles only shows busy.
5. Poll and read. Each poll is a DR scan of 17 bits with TDI held at 0, so its Update-DR
   cannot start another run. Repeat until bit 1 (done) is 1. The same scan gives pass in
   bit 2 and the fail bits in bits 16 to 3.

A passing run reads 0x00006 (done and pass). For example, a run in which only
``u_coef_bank_4`` fails reads 0x00082 (done and bit 7). A clear of 512 core cycles follows
every run, and ``sts_ready`` rises 12 core cycles after it. Every memory then holds zeros,
so the host reloads the coefficients, weights and creep coefficients before frames. The
result stays readable until the next start or ``rst_n``, and ``trst_n`` does not clear it.
``STATUS`` bits 3 to 5 (BIST active, done, pass) show the same run over SPI.

BIST
----

The ``mbist_controller`` broadcasts one operation a cycle to a collar in each memory
wrapper. The collar drives the macro's BIST port on ``clk_core``, compares the read data
with the expected background (all zeros or all ones) and keeps a sticky fail bit. March C-
has six elements and ten operations a word:

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Element
     - Order
     - Operations
   * - 1
     - up
     - w0
   * - 2
     - up
     - r0, w1
   * - 3
     - up
     - r1, w0
   * - 4
     - down
     - r0, w1
   * - 5
     - down
     - r1, w0
   * - 6
     - up
     - r0

One pass over 512 addresses takes 5,120 cycles, and the 256-word macros ignore the
operations on the upper 256 addresses. A two-port macro gets pass A (write port A, read
port B) in phase 1 and pass B (write port B, read port A) in phase 2. All 14 macros at
once would draw about 6.5 times the SRAM power of normal operation (a datasheet
estimate), so the macros run in three phases:

.. list-table::
   :header-rows: 1
   :widths: 12 28 30 30

   * - ``BIST`` bit
     - Macro instance
     - Macro
     - Phase
   * - 3
     - ``u_coef_bank_0``
     - 1P 512x64
     - 1
   * - 4
     - ``u_coef_bank_1``
     - 1P 512x64
     - 1
   * - 5
     - ``u_coef_bank_2``
     - 1P 512x64
     - 1
   * - 6
     - ``u_coef_bank_3``
     - 1P 512x64
     - 2
   * - 7
     - ``u_coef_bank_4``
     - 1P 512x64
     - 2
   * - 8
     - ``u_coef_bank_5``
     - 1P 512x64
     - 2
   * - 9
     - ``u_coef_bank_6``
     - 1P 512x64
     - 3
   * - 10
     - ``u_coef_bank_7``
     - 1P 512x64
     - 3
   * - 11
     - ``u_hyst_weights``
     - 1P 512x64
     - 3
   * - 12
     - ``u_hyst_state_0``
     - 2P 512x32
     - 1 (pass A), 2 (pass B)
   * - 13
     - ``u_hyst_state_1``
     - 2P 512x32
     - 1 (pass A), 2 (pass B)
   * - 14
     - ``u_creep_memory``
     - 1P 256x48
     - 1
   * - 15
     - ``u_rx_buffer``
     - 2P 256x16
     - 1 (pass A), 2 (pass B)
   * - 16
     - ``u_out_buffer``
     - 2P 256x16
     - 1 (pass A), 2 (pass B)

Three phases of 5,120 cycles take 15,360 cycles. Entry (3 cycles), the drain of the collar
pipeline (4) and exit (2) bring a run to 15,369 core cycles from the start in the core to
``done``. The bench counts from the TAP update that starts the run to the first TAP
capture that shows done, so its figure under Results is a little larger. The limit is
20,000 core cycles.

Results
-------

The results come from the closing run of round six, which started with an empty build
folder at commit 13d3c6e (build folder ``runJ``). The final netlist of the run is
``10_final.v``, written from the same database as ``bobbinet.v`` and the chain order view.
runs/closure.rst records the run. The design is not signed off (release 1.1,
runs/release_1.1.rst), and the misses that touch test are listed after the table.

.. list-table::
   :header-rows: 1
   :widths: 26 34 40

   * - Result
     - Figure
     - Run
   * - BIST, final netlist
     - Pass, 15,423 core cycles to done, in each of four starts (three random, all ones)
     - Sign-off ``gatesim`` of the closing run, bench run ``test=bist,seed=8`` on the final
       netlist, zero-delay
   * - BIST, RTL
     - Pass, 15,423 core cycles to done
     - Sign-off ``bench`` of the closing run, run ``test=bist,seed=8``
   * - BIST with an injected fault, RTL
     - Pass in both runs. ``A_DOUT[17]`` of ``u_coef_bank_4`` stuck at 0 (phase 2) reads
       0x00082, and ``B_DOUT[30]`` of ``u_hyst_state_1`` stuck at 0 (phase 1, pass A)
       reads 0x02002, so exactly the faulty macro fails. The clean run after each reads
       0x00006.
     - Extra bench ``bist_fault_tb``, runs ``test=bist_fault,seed=9`` and
       ``test=bist_fault,seed=10,macro=u_hyst_state_1,port=B,bit=30``, in sign-off
       ``coverage`` of the closing run, and again as the reference runs of its ``mutants``
       check. Not run on the synthesized or final netlist.
   * - Stuck bit on every macro, RTL
     - Each of the 14 macros, and both read ports of the two-port macros, set exactly the
       fail bit in the table under BIST
     - Scratch builds outside the repository, recorded in runs/bench.rst (BIST fault
       bench). Not repeated in the closing run. The RTL has not changed since.
   * - TAP, final netlist
     - Pass (``IDCODE``, ``BYPASS``, ``SCAN``), in each of four starts
     - Sign-off ``gatesim`` of the closing run, bench run ``test=jtag,seed=6`` on the final
       netlist, zero-delay
   * - Scan shift through every chain, final netlist
     - Pass, 8 chains, no element and no scan-out bit wrong
     - ``scripts/scan_shift_sim.sh`` on ``10_final.v`` of the closing run (own checks of
       ``make signoff``), Icarus with the PDK cell and SRAM models and a 100 ps delay on
       every storage output
   * - Chain count and balance
     - 8 chains of 600 to 601 flops (0.17%), 4 lockup latches, no flop outside a chain and
       no domain change without a lockup latch
     - ``scripts/check_chains.py`` on ``10_final.odb`` of the closing run (own checks)
   * - Scan nets share of the routed signal wire
     - 5.94% against 5% (miss)
     - ``scripts/check_chains.py``, as above

The shift simulation log of the closing run contains, for example, these lines::

    chain 4 rx_data[4] tx_data[4] length 600 lockups 1: cells wrong 0 of 601, out bits wrong 0 of 66 ok
    scan_shift_sim chains 8 failing 0 ok

Timing in the test modes is not closed in the closing run (sign-off ``slack``, extracted
parasitics). The three scan modes meet setup and hold at every corner. The ``mbist`` mode
meets hold and misses setup at the slow corner by up to 0.35 ns on 72 endpoints: SRAM
read data (47), the hysteresis partial sums (18) and a few command and register paths. The ``jtag`` mode
reports the same worst paths as ``func`` (setup -0.67 ns at slow on the enable of the
hysteresis clock-gate clones, and hold -0.019 ns at fast into ``A_ADDR[4]`` of
``u_hyst_state_1``), and they lie in the core. The README lists every open item with its
figure.

Not run yet: simulation with SDF delays, scan capture on the netlist, and any ATPG, so
there is no pattern count or fault coverage.
