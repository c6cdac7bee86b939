The project's own checks, seen to fail
======================================

Each check that the project writes was run once on a bad input and failed there.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - what it printed
   * - ``scripts/check_floorplan.py``
     - ``--expect-side clk=north`` on the placed database
     - "51 of 52 pads on their side", exit 1
   * - ``scripts/check_floorplan.py``
     - a copy of the database with ``u_coef_bank_2`` turned to R0 and moved 120 um
     - the wrong orientation and 17 rows inside keep-outs, exit 1
   * - ``make ci-flow`` (flow/ci_checks.tcl)
     - a ``get_pins`` in the SDC that matches nothing
     - the STA warning while the SDC is read, FAIL
   * - ``make ci-flow``
     - a macro ``VDD!`` pin disconnected, and a macro moved onto another
     - the open supply pin, and the overlap, FAIL
   * - ``make ci-flow``
     - the forwarded clock port taken out of the list of expected unconstrained endpoints
     - "FAIL check_setup has findings: tx_clk"
   * - synthesis, slang ``-Werror=unconnected-input-port``
     - a copy of bobbinet_core with the creep unit's ``pipeline_flush`` connection removed
     - "input port 'pipeline_flush' has no connection", elaboration failed
   * - ``model/test_model.py``
     - a wrong hand count of the expected drops in one hand-over case
     - the assertion on that case
   * - testbench, workload run
     - one bit changed in one expected drive code
     - BENCH FAIL naming the frame and the code
   * - output stage assertion (no word sent before it is written)
     - the stream started one cycle before the earliest safe step
     - the assertion fired in the unit bench
   * - ``scripts/reset_xcheck.sh`` (four-state Icarus run, no control output unknown after rst_n)
     - a copy of tap_controller.sv whose TAP reset comes from ``trst_n`` only, with TCK idle
     - "reset_xcheck: 799 unknown samples" (``tdo`` unknown), exit 1
   * - ``scripts/check_chains.py`` (chains traced in the database against the order file)
     - a copy of the stitched database with the SCD pins of chain 2 positions 10 and 11 swapped
     - "chain 2 differs from the order file at position 10", ``scan_chain_order_differences 1 MISS``,
       ``scan_flops_unchained 1 MISS``, exit 1
   * - ``scripts/check_chains.py``
     - the order file with the lines of chain 5 positions 40 and 41 swapped
     - "chain 5 differs from the order file at position 40", exit 1
   * - ``scripts/check_chains.py``
     - an order file that does not exist
     - "scan chain check could not run", exit 2
   * - ``scripts/scan_shift_sim.sh`` (Icarus shift through every chain)
     - the stitched netlist with the SCD nets of chain 3 positions 120 and 340 swapped
     - "cells wrong 454 of 574, out bits wrong 28 of 66", ``scan_shift_sim chains 8 failing 1 MISS``, exit 1
   * - ``scripts/scan_shift_sim.sh``
     - the order file with the instance names of chain 0 positions 10 and 11 swapped
     - "u_core.u_coef_bank_6.read_data[20] holds 1, expected 0" after 586 shifts, MISS, exit 1
   * - ``scripts/clock_tree_check.tcl``
     - the placed database, which has no clock tree
     - "FAIL no clock tree: none of the clk_core sinks is driven by a buffer or inverter", exit 1
   * - ``scripts/hold_buffer_area.py``
     - the database after hold repair with ``--limit 0.01``
     - ``hold_buffer_area_pct 0.58 MISS``, exit 1
   * - ``scripts/ir_modes.tcl``
     - a copy of the database with the pad ``u_pad_vdd_north_1`` removed
     - "FAIL VDD has 5 sg13g2_IOPadVdd pads, the ring needs six", exit 1
   * - ``scripts/check_floorplan.py``, utilization line
     - ``--utilization 40`` on the placed database
     - ``utilization_pct`` MISS, exit 1
   * - ``tb/bist_fault_tb.sv``
     - a scratch copy that expects the fail bit of the macro after the faulty one
     - "register 00082, expected 00102", BENCH FAIL (3 errors)
   * - ``tb/bist_fault_tb.sv``
     - ``+macro=u_creep_memory``, a macro type that has no fault probe
     - "0 probes took the fault", BENCH FAIL
   * - ``tb/bench_tests.sv`` frame-period bound in ``workload``
     - a scratch copy with the bound set to 4,095 cycles
     - "frame period 4096.00 core cycles at 4 lanes, above 16384 / LANES", BENCH FAIL
   * - ``flow/scan_reorder.tcl`` tree check
     - a development trial of the tree whose buffers missed the 0.5 ns slew target
     - "the scan-enable tree misses its slew or fanout limit", stage stopped
   * - ``scripts/chain_order.py``
     - two elements of a chain swapped, and a wrong scan-in and scan-out pin
     - exit 1 in each case
   * - ``make handoff`` SDC comparison
     - a copied mode SDC with one ``set_case_analysis`` line removed
     - the timer's two readings differ, make stopped
   * - ``scripts/pad_table.py``
     - a database path that does not exist
     - exit 1
   * - ``scripts/gds_rules.py antenna``
     - the GDS of ``tests/cases/bad_layout.py``: a 0.5 um2 gate whose only connection is a
       5 x 30 um Metal2 plate
     - "Ant.b_Metal2 ratio 300", ``gds_antenna_gates 1 MISS``, exit 1
   * - ``scripts/gds_rules.py recommended``
     - the same GDS: two 8 um TopMetal2 lines 3 um apart over 100 um, one going on 4 um wide
     - "TM2.bR", ``gds_recommended_rules 1 MISS``, exit 1
   * - ``scripts/gds_rules.py antenna``
     - a GDS path that does not exist
     - "could not run: no GDS", exit 2
