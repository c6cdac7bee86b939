# Bobbinet-DMC

Bobbinet-DMC is a deformable-mirror compensation controller for 128 piezo actuators,
built as one chip in IHP SG13G2 at 120 MHz. It takes a frame of 128 mirror commands
over a forwarded-clock link, multiplies it by the 128x128 inverse influence matrix,
inverts the hysteresis (16 play operators per actuator) and the creep (two
first-order states per actuator) of every actuator, and streams 128 clamped drive
codes to the amplifier DACs. Configuration and coefficients load over SPI. Memory
BIST (March C- on all 14 SRAM macros) and full scan are run through an IEEE 1149.1
TAP and the test-mode pin.

![routed design](runs/routed.png)

## RTL freeze

The RTL is frozen at commit 173c0d6. The 54% rule gives that RTL a die of
2,600 x 2,600 um (6,760,000 um2) and a core from (380.64, 378.00) to
(2,219.52, 2,218.86) um (1,838.88 x 1,840.86 um, 3,385,121 um2). A later RTL change
needs a reason from a report, a review or a failing test.

## Targets and results

Layout figures come from the closing run: `make signoff` on a clean clone with an
empty build folder, from commit 5711d38 (the later commits up to 1260e8d change the ECO
stage, which ran from them, and documents), build folder `runB`. runs/closure.rst has
the before-and-after table. **The design is not signed off: the verdict was SIGNOFF FAIL.**

| target | limit | measured | source |
|---|---|---|---|
| frame period x lanes (core cycles) | 16,384 | 4,096 x 4 = 16,384 | bench `workload` |
| latency beyond one frame (core cycles) | 250 | 59 | bench `workload` |
| BIST start to done (core cycles) | 20,000 | 15,423 | bench `bist` |
| cells, without buffers and ties | locked setting 64,000 (size check allows 1.5 times) | 34,317 | synthesis at d28afc2 |
| lines / branches covered | 90% / 90% | 98.2% / 95.4% | sign-off `coverage` |
| mutants caught, all / control | 85% / 70% | 90% / 100% | sign-off `mutants` |
| die area | 6,760,000 um2 | 6,812,100 um2 (miss) | sign-off `goals` |
| setup, every mode and corner | 0 ns | -1.21 ns (func, slow) | sign-off `slack` |
| hold, every mode and corner | 0 ns | -0.23 ns (func, fast) | sign-off `slack` |
| clock insertion / skew (slow, extracted) | 3.5 / 0.6 ns | 3.36 / 1.17 ns | `scripts/clock_tree_check.tcl` |
| clock slew (typical) | 150 ps | 489 ps, 203 pins | sign-off `clocks` |
| hold buffers | 10% of cell area | 2.34% | `scripts/hold_buffer_area.py` |
| scan chains | 8, within 1% | 600 to 601 flops (0.17%) | `scripts/check_chains.py` |
| scan shift, final netlist | pass | pass, 8 chains | `scripts/scan_shift_sim.sh` |
| scan nets share of wire | 5% | 5.70% | `scripts/check_chains.py` |
| IR in scan shift / MBIST (VDD, typical, estimates) | 2% / 2% | 0.90% / 1.41% | `scripts/ir_modes.tcl` |
| IR at the workload | 1.6% | not run (open supply pins) | sign-off `ir` |
| antennas | none | 25 nets | sign-off `antenna` |
| DRC | clean | 2 TM2.b markers | sign-off `drc` |
| LVS | clean | pass | sign-off `lvs` |

## Status

Closed in the closing run: design, bench, coverage, mutants (the BIST fault bench
catches the `start_event` mutant), gate-level bench, size, equivalence, RTL match,
structure, crossings, placement, macros, routing, power, LVS, corners, parasitics,
SDC, constraint and exception checks; the own checks for the four-state reset, shift
simulation, chain balance, hold-buffer area, IR in scan shift and MBIST, floorplan,
and the clock insertion delay. The clock structure was rebuilt from the floorplan,
the BIST collars keep their own registers, the slit markers are gone, and hold is
repaired again on the routed database.

Open, each in signoff/pending with its figure: setup and hold slack, clock slew and
skew, five SRAM outputs over their load limit, 25 antenna nets, 2 DRC markers, 824
supply pins of late cells on no supply net (so the IR check could not run), the die
area goal, the hand-off views (committed again from this database after the run), and
the run record. Only two attempts were made on the setup and clock classes, not three.
`make test` passed on a fresh clone at 07e6830.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; top `bobbinet` (pads), core `bobbinet_core` |
| tb/ | self-checking top-level testbench (`bobbinet_tb`) and the BIST fault bench (`bist_fault_tb`) |
| model/ | bit-exact reference model in Python and the vector generator |
| tests/cases/ | vectors written by `python3 model/make_vectors.py`, the four-state and scan shift testbenches |
| constraints/ | SDC for each mode (func, scan_shift, scan_capture, scan_transition, mbist, jtag) and the flow's own SDC |
| flow/ | our OpenROAD and Yosys stages, run by the Makefile |
| scripts/ | the project's own checks and the test command |
| signoff/ | sign-off configuration, locked limits and the list of open items |
| doc/ | specification, interface, design review (reStructuredText) |
| runs/ | table of runs and a record of each run that decided something |

## Building and testing

The tools this project needs are installed on the build machine: Yosys (with
slang), OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3, the IHP
SG13G2 PDK in `$PDK_ROOT/ihp-sg13g2` and the `signoff` command, which is the
project's sign-off and is required. Only a `SIGNOFF PASS` from it counts as signed
off.

The test command, which CI runs (`.ci/run`), is:

    make test

It runs the model's self-checks, a docutils check of the documents, the
four-state reset check (`scripts/reset_xcheck.sh`), `signoff run signoff/bobbinet.toml --only
lock,design,bench,coverage,mutants`, the flow through global placement with its checks
(unconstrained endpoints, unmatched constraints, macro legality, unconnected
supplies), `signoff run --early` on the placed database, and the floorplan check
(`scripts/check_floorplan.py`). `make signoff` builds everything, runs `make handoff` and the sign-off, then the
own checks; `make place` builds the design through detailed
placement and writes the placed timing report. Stages rerun when the content of
their inputs changes. `build/` may be a link to a cache folder.
