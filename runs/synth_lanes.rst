First synthesis and the lane count
==================================

The plan leaves the number of MAC lanes open between 4 and 8, to be set from the
first synthesis so that the chip comes nearest the planned 32,000 cells. We
synthesized the full design (all 14 macros, the pad ring, every unit) twice with
the flow's own script (``make synth``, Yosys with the delay-driven ABC script at
8.333 ns, ABC buffers removed), once with ``LANES=8`` and once with ``LANES=4``.
The RTL was that of commit 6cbdfa9.

.. list-table::
   :header-rows: 1

   * - LANES
     - cells without buffers and ties
     - flip-flops
     - their area (um2)
   * - 8
     - 44,350
     - 6,041
     - 671,139
   * - 4
     - 34,326
     - 4,651
     - 509,289

A lane is about 2,500 cells (its 16x16 multiplier, the 40-bit accumulator and the
64-bit coefficient word), so four lanes move the count by 10,000. At 8 lanes the
chip is 12,350 cells over the plan and at 4 lanes 2,326 over, so we set
``LANES = 4``. A frame then takes 4,096 core cycles and the latency limit is 4,346
cycles. At 4 lanes each lane owns two banks in one column of one macro group
(lane 0 banks 0 and 2, lane 1 banks 1 and 3, lane 2 banks 4 and 6, lane 3 banks 5
and 7), so no lane reads a bank on the far side of the die.

An earlier synthesis of the same RTL gave only 13,947 cells. The post-lane units
had an input (``pipeline_flush``) left unconnected in the core, which Yosys took
as a constant, so it removed the hysteresis, creep and output pipelines and every
lane but the first. The figures above are from after the fix. Synthesis now reads
the RTL with slang's ``-Werror=unconnected-input-port``, and we saw it stop with
"input port 'pipeline_flush' has no connection" on a copy of the core with that
connection removed.
