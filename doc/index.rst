Bobbinet-DMC documents
======================

* `Specification <specification.html>`_, the design with its clocking, budgets and floorplan
* `Interface specification <interface.html>`_, pins, registers and behaviour at the ports
* `Design review <design_review.html>`_, findings on the plan, their fixes and the runs
  that cover them
* `Hand-off views <handoff.html>`_, the files an integrator takes and how they are built
* `Test note <test_note.html>`_, scan, TAP and BIST procedures and results for the tester
* `Integration notes <integration.html>`_, pinout, supplies, clocks, timing and limitations
