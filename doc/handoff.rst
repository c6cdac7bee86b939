Bobbinet-DMC hand-off views
===========================

Bobbinet-DMC leaves the project as one flat chip with its pad ring, seal ring and fill.
Everything that a packaging, test or system team needs is written from the final routed
database by ``make handoff`` into ``build/<run>/handoff/``. The small text views are also
committed under ``handoff/`` at the root of the repository, so that a change in them shows
up in review and sign-off can compare the committed copy with a fresh build.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 26 34 40

   * - File
     - Contents and use
     - Built by
   * - ``bobbinet.gds``
     - The layout with seal ring and fill, the one that sign-off judges. For the mask
       shop and for the package drawing.
     - A copy of ``10_final.gds`` (``flow/stream_out.py``)
   * - ``bobbinet.v``
     - The final netlist with scan chains, clock tree and repair buffers, for gate-level
       simulation and timing. Fill, pad fillers, corners and bond pads are left out.
       Antenna diodes stay, because the SPEF names their pins.
     - ``flow/handoff_views.tcl``, ``write_verilog -remove_cells``
   * - ``bobbinet_lvs.v``
     - The same netlist with supply pins and every physical-only cell, for LVS.
     - ``flow/handoff_views.tcl``, ``write_verilog -include_pwr_gnd``
   * - ``bobbinet_<corner>.spef``
     - Parasitics at each corner (slow, typical, fast), for timing and power on
       ``bobbinet.v``.
     - ``flow/handoff_spef.tcl``, one session a corner
   * - ``bobbinet_<mode>.sdc``
     - The signed-off constraints of each mode (func, scan_shift, scan_capture,
       scan_transition, mbist, jtag) in one file each. Committed.
     - ``flow/handoff_sdc.tcl`` from ``constraints/<mode>.sdc``
   * - ``bobbinet.lef``
     - Abstract of the die with its outline, the bond pads as pins and every metal
       layer blocked. Committed.
     - ``flow/handoff_views.tcl``, ``write_abstract_lef -bloat_occupied_layers``
   * - ``bobbinet_<corner>.lib``
     - Timing model of the chip in functional mode at each corner. Committed.
     - ``flow/handoff_model.tcl``, one session a corner
   * - ``bobbinet_scan_chains.txt``
     - The eight scan chains in shift order, with scan-in and scan-out pins, length,
       clock ports and lockup latches. Committed.
     - ``scripts/chain_order.py``

The corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``, as in
sign-off. Every committed view begins with a comment that names ``make handoff`` and the
script that wrote it. No view holds a date or an absolute path, so the same database gives
the same files on every rebuild.

Building the views
------------------

The fragment ``flow/handoff.mk`` holds the targets, and the Makefile includes it.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Command
     - Effect
   * - ``make handoff``
     - Builds the flow as far as the GDS if needed, then every view into
       ``$(BUILD_DIR)/handoff``
   * - ``make handoff-update``
     - Copies the LEF, Liberty, SDC and chain views from ``$(BUILD_DIR)/handoff`` into
       ``handoff/`` for a commit
   * - ``make signoff``
     - Builds the views first, so that the rebuilt check has them

Like the flow's stages, each view is built again when the final database or the content of
its script changes. To write the views of a database that is already built without
remaking the flow, mark the database and the GDS as old:

.. code-block:: sh

   make handoff BUILD_DIR=build/run1 THREADS=2 \
       -o build/run1/10_final.odb -o build/run1/10_final.gds

``make handoff`` never writes into ``handoff/``. The committed copy changes only through
``make handoff-update``, and sign-off's rebuilt check fails while it differs from the views
of the database being judged. After a new routed database, we run ``make handoff``, then
``make handoff-update``, and commit the changed views with the layout change that caused
them.

Constraints
-----------

Each mode's SDC in ``constraints/`` sources ``board.sdc`` and either ``full_speed.sdc`` or
``tester.sdc``. The hand-off SDC is that file with the sourced files put in place in the
order they are read, comments included, so an integrator reads exactly the commands and
reasons that sign-off read. We chose this over ``write_sdc`` because the timer writes out
every object that a command finds. The scan modes' crossing bounds alone then become
thousands of flop pin names, which change with each routed database and lose the reason
for every exception.

To show that nothing was lost, the original and the hand-off SDC are both read on the
final database and written back by ``write_sdc``, and the build stops unless the two
results are equal.

Timing models
-------------

The models are written by ``write_timing_model`` in functional mode, each corner in an
OpenROAD session of its own. With several corners loaded, every model would get the slow
corner's clock-to-output delay. The session reads the corner's SPEF and
``bobbinet_func.sdc`` with two changes.

* The board's ``set_driving_cell`` is left out, because the model would otherwise count
  that driver into every arc from an input.
* The forwarded clock ``clk_tx`` on ``tx_clk`` is removed, because the writer turns a clock
  generated on an output port into arcs from that pin to itself. ``tx_clk`` then has a
  ``rising_edge`` arc from ``clk``, and ``tx_data``, ``tx_valid`` and ``tx_sof`` keep their
  arcs from ``clk``.

An integrator who times the link out at board level defines ``clk_tx`` again on the
model's ``tx_clk`` pin, as a divide-by-2 of the clock on ``clk``. Note that the arcs carry
no OCV derate. ``write_timing_model`` ignores ``set_timing_derate`` (a late derate of 1.5
gave the same tables), so the integrator applies its own.

Parasitics
----------

The platform ships one set of OpenRCX rules, the nominal one that ``flow/final.tcl`` also
uses. The slow SPEF scales every capacitance by 1.12 and the fast one by 0.88, with
nominal resistance, which are the corner factors of the sign-off's own extraction. The
typical SPEF of the first full pass was checked equal, net by net, to the one that
sign-off extracted from the same database.

Scan chains
-----------

``bobbinet_scan_chains.txt`` has one line for each chain and one for each element, in shift
order from the scan-in pin. The script follows every chain from Q to the next scan input
in the database, through the hold buffers, and stops with an error where the database and
the stitch's chain file ``scan_chains.txt`` disagree, or where a scan-in or scan-out pin
does not reach its chain.

.. code-block:: text

   chain 3 scan_in rx_data[3] scan_out tx_data[3] length 573 lockups 1 clocks rx_clk,clk
   3 7 u_core.u_link_receiver.buf_din[6]$_DFF_PN0_ sg13g2_sdfrbpq_1 flop rx_clk
   3 8 scan_chain3_lockup1 sg13g2_dllrq_1 lockup rx_clk
   3 9 u_core.g_lane[2].u_lane.product[31]$_DFF_PN0_ sg13g2_sdfrbpq_1 flop clk

Element lines give the chain, the position, the instance as named in ``bobbinet.v``, the
cell, the kind and the clock port. The shift conditions are those of
``bobbinet_scan_shift.sdc`` (``test_mode`` high, the scan enable ``rx_valid`` high and
``trst_n`` low).

Comparison in sign-off
----------------------

The ``[[rebuilt]]`` entries in ``signoff/bobbinet.toml`` pair each committed view with the
one built from the database under judgement. Text views must be equal, and Liberty figures
may differ by 1% or 0.5 ps.
