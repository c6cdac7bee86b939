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
