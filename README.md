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

The routed die of the closing run of round six (`runJ`, commit 13d3c6e), whose views are
those of release 1.1: the 14 SRAM macros in three two-row groups, cells coloured by unit,
and the ring of 72 pads.

## RTL freeze

The RTL is frozen at commit 173c0d6. The 54% rule gave that RTL a die of 2,600 x
2,600 um (6,760,000 um2). Synthesis now keeps each BIST collar's registers apart, which
adds about 1% of cell area, so the floorplan holds the die at 2,600 um and leaves 55 um
between core and pads to keep the 54% core: 1,848.00 x 1,848.42 um from (375.84, 374.22)
um. A later RTL change needs a reason from a report, a review or a failing test.

## Targets and results

Figures come from the closing run of round six: `make signoff` once on a clean clone with
an empty build folder, at commit 13d3c6e with `THREADS=6`, build folder `runJ`, 02:54 to
05:49 on 2026-12-24 (runs/closure.rst, round six). Release 1.1 is the second clean run of
that flow: `make signoff` on a clean clone of commit 8d1aa3d, which adds `runJ`'s hand-off
views, with `THREADS=8`, build folder `runK`, 05:59 to 08:23. It rebuilt every view of `runJ` bit for bit, GDS, netlists and SPEF
included, so the figures below stand for both runs
(runs/release_1.1.rst, with the sha256 of each view; runs/signoff.csv is its record).
**The design is not signed off: the release run's verdict was `SIGNOFF OPEN bobbinet (not signed off): 26 passed; open: slack, clocks, electrical`.** No check
failed; the open ones fail only on the items listed in signoff/pending. (`runJ` itself
read `failed: rebuilt`, since the views committed then were release 1.0's.)

| target | limit | measured | source |
|---|---|---|---|
| frame period x lanes (core cycles) | 16,384 | 4,096 x 4 = 16,384 | bench `workload` |
| latency beyond one frame (core cycles) | 250 | 59 | bench `workload` |
| BIST start to done (core cycles) | 20,000 | 15,423 | bench `bist` |
| cells, without buffers and ties | locked setting 64,000 (size check allows 1.5 times) | 34,317 | sign-off `size` |
| lines / branches covered | 90% / 90% | 98.6% / 95.8% | sign-off `coverage` |
| mutants caught, all / control | 85% / 70% | 90.0% / 100.0% (95.0% by the bench alone) | sign-off `mutants` |
| die area | 6,760,000 um2 | 6,760,000 um2 | sign-off `goals` |
| signal wire on TopMetal1 / TopMetal2 | 0 um | 0 / 0 um | sign-off `goals` |
| setup, every mode and corner | 0 ns | -0.666 ns (func and jtag at slow, 158 endpoints; the enable of the hysteresis clock-gate clones) | sign-off `slack` |
| hold, every mode and corner | 0 ns | -0.019 ns at fast in func and jtag, 1 endpoint; passes at slow and typical | sign-off `slack` |
| clock insertion / skew (slow, extracted) | 3.5 / 0.6 ns | 3.346 / 0.990 ns | `scripts/clock_tree_check.tcl` |
| clock slew (typical) | 150 ps | 221 ps, 38 pins | sign-off `clocks` |
| SRAM pin load / slew | 64 fF / Liberty | 2 outputs over (90.5 fF), 1 input over (0.884 ns) | sign-off `electrical` |
| hold buffers | 10% of cell area | 2.62% | `scripts/hold_buffer_area.py` |
| scan chains | 8, within 1% | 600 to 601 flops (0.17%) | `scripts/check_chains.py` |
| scan shift, final netlist | pass | 8 chains, 0 cells wrong | `scripts/scan_shift_sim.sh` |
| scan nets share of wire | 5% | 5.94% | `scripts/check_chains.py` |
| IR in scan shift / MBIST (VDD, typical, estimates) | 2% / 2% | 0.789% / 1.182% | `scripts/ir_modes.tcl` |
| IR at the workload (VDD / VSS) | 1.6% | 0.096% / 0.122% | sign-off `ir` |
| power at the workload (typical, estimate) | - | 36.25 mW | sign-off `power` |
| antennas | none | none | sign-off `antenna` |
| DRC | clean | clean | sign-off `drc` |
| LVS | clean | pass | sign-off `lvs` |

## Status

Closed in the release run: rebuilt (the committed views), design, bench, coverage, mutants, gate-level
bench (BIST and TAP on the final netlist), size, equivalence, RTL match, structure,
crossings, placement, macros, routing, power, grid, IR, antennas, DRC, LVS, corners,
parasitics, SDC, constraint and exception checks, the goals (die area, no signal wire on
the top metals), and the own checks for the four-state reset, the scan shift simulation,
chain balance, clock insertion, hold-buffer area, IR in scan shift and MBIST, and the
floorplan. Port budgets and port skew pass in every mode.

Open, each in signoff/pending with its figure: setup slack (the enable of the hysteresis
clock-gate clones, SRAM read paths, the MBIST busy flag, the hysteresis partial sums and a
few command and register paths) and one hold endpoint at the fast corner, clock slew on
38 register pins, two SRAM data-output loads and one BIST input slew, and the own checks
for clock skew and for the scan share of wire. Six rounds were made on setup, hold and the
clock tree, and rounds seven and eight are below (runs/closure.rst). No run with `--release` was made,
since the design is not signed off (runs/release_1.1.rst; release 1.0, of round five, is in
runs/release_1.0.rst).

Rounds seven and eight are in the flow at the head of the repository, and neither has a
release run. Round seven (commits b3fe09b to cfcd097) brought wire capacitance by corner,
planned enable trees for the clock-gate clones and clones of at most four registers. Round
eight (commits db6ca92 to e1808df) takes extraction out of every session that writes a
routed database, moves the tree's long-wire buffers to their loads, and keeps the routed
global routing through the ECO. Their runs on 2026-12-24 (runs/closure.rst, rounds seven
and eight):

| run | setup (func, slow) | hold, worst | clock slew (typical) | SRAM pins over | verdict |
|---|---|---|---|---|---|
| `runK`, release 1.1 | -0.666 ns, 158 endpoints | -0.019 ns fast, 1 endpoint | 221 ps, 38 pins | 3 | OPEN |
| `runL`, cfcd097, clean | -0.469 ns, 121 endpoints | -0.209 ns slow, -0.138 ns fast | 295 ps, 6 pins | 2 | FAIL: routing, drc, rebuilt |
| `runM`, db6ca92, clean | -0.469 ns, 121 endpoints | -0.209 ns slow, -0.138 ns fast | 295 ps, 6 pins | 2 | FAIL: rtl, rebuilt |
| `runN`, e1808df from the ECO on | -0.436 ns, 98 endpoints | -0.060 ns slow, -0.119 ns fast | 244 ps, 5 pins | 4 | FAIL: rebuilt |

`runM` is a `make signoff` on a clean clone of db6ca92 with `THREADS=8`: routing and DRC
pass again, and its slack and clock figures equal `runL`'s. Its `rtl` check failed (2,185
of 4,855 registers' next states and 1,741 macro inputs differ from the RTL, 134 RTL
registers without a partner in the netlist), where the release run passed it on the flow
of round six; the cause is not traced yet, while equivalence and the gate-level bench on
the same netlist passed, and `runN`'s netlist passed the same check. `runN` took `runM`'s stages through scan ordering, the tree of
da2dc08 and the ECO of e1808df, so it is not a clean run. Round eight's views are not
committed, so a `make signoff` at the head fails the rebuilt check.

`make test` passed through `.ci/run` on a fresh clone of d51e32b with an empty home folder
(6 of 6, 837 s, with a sign-off run beside it); later commits change the documents and run
records only.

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
