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

The routed die of the round-four closing run (`runE`, commit a04f84a): the 14 SRAM macros in
three two-row groups, cells coloured by unit, and the ring of 72 pads.

## RTL freeze

The RTL is frozen at commit 173c0d6. The 54% rule gave that RTL a die of 2,600 x
2,600 um (6,760,000 um2). Synthesis now keeps each BIST collar's registers apart, which
adds about 1% of cell area, so the floorplan holds the die at 2,600 um and leaves 55 um
between core and pads to keep the 54% core: 1,848.00 x 1,848.42 um from (375.84, 374.22)
um. A later RTL change needs a reason from a report, a review or a failing test.

## Targets and results

Figures come from the release run: `make signoff` once on a clean clone with an empty
build folder, at commit 93704d5 with `THREADS=14`, build folder `runD`, 18:42 to 20:50 on
2026-12-23 (runs/release_1.0.rst; runs/signoff.csv is its record). Its flow is that of
commit 5318f3c, the closing run of round three (`runC`), and it rebuilt that run's
netlists, LEF, Liberty, SDC and chain order exactly. **The design is not signed off: the
verdict was `SIGNOFF FAIL bobbinet (not signed off): 20 passed; failed: grid, ir,
rebuilt, goals, record; open: antenna, drc, slack, clocks, electrical`.** The five failed
checks passed every item of their own and failed only because their pending rows were
still listed; those rows are gone now.

| target | limit | measured | source |
|---|---|---|---|
| frame period x lanes (core cycles) | 16,384 | 4,096 x 4 = 16,384 | bench `workload` |
| latency beyond one frame (core cycles) | 250 | 59 | bench `workload` |
| BIST start to done (core cycles) | 20,000 | 15,423 | bench `bist` |
| cells, without buffers and ties | locked setting 64,000 (size check allows 1.5 times) | 34,317 | sign-off `size` |
| lines / branches covered | 90% / 90% | 98.2% / 95.4% | sign-off `coverage` |
| mutants caught, all / control | 85% / 70% | 90.0% / 95.0% | sign-off `mutants` |
| die area | 6,760,000 um2 | 6,760,000 um2 | sign-off `goals` |
| signal wire on TopMetal1 / TopMetal2 | 0 um | 0 / 0 um | sign-off `goals` |
| setup, every mode and corner | 0 ns | -1.05 ns (func, mbist and jtag at slow; SRAM outputs into the lanes) | sign-off `slack` |
| hold, every mode and corner | 0 ns | -0.56 ns slow, -0.47 ns fast (SRAM input pins only) | sign-off `slack` |
| clock insertion / skew (slow, extracted) | 3.5 / 0.6 ns | 3.779 / 1.253 ns | `scripts/clock_tree_check.tcl` |
| clock slew (typical) | 150 ps | 302 ps, 26 pins | sign-off `clocks` |
| SRAM pin load / slew | 64 fF / Liberty | 10 outputs over (126.4 fF), 2 inputs over | sign-off `electrical` |
| hold buffers | 10% of cell area | 3.43% | `scripts/hold_buffer_area.py` |
| scan chains | 8, within 1% | 600 to 601 flops (0.17%) | `scripts/check_chains.py` |
| scan shift, final netlist | pass | 8 chains, 0 cells wrong | `scripts/scan_shift_sim.sh` |
| scan nets share of wire | 5% | 5.91% | `scripts/check_chains.py` |
| IR in scan shift / MBIST (VDD, typical, estimates) | 2% / 2% | 0.789% / 1.221% | `scripts/ir_modes.tcl` |
| IR at the workload (VDD / VSS) | 1.6% | 0.123% / 0.132% | sign-off `ir` |
| power at the workload (typical, estimate) | - | 37.26 mW | sign-off `power` |
| antennas | none | 32 nets | sign-off `antenna` |
| DRC | clean | 1 TM1.b marker | sign-off `drc` |
| LVS | clean | pass | sign-off `lvs` |

## Status

Closed in the release run: design, bench, coverage, mutants, gate-level bench (BIST and
TAP on the final netlist), size, equivalence, RTL match, structure, crossings,
placement, macros, routing, power, grid, IR, LVS, corners, parasitics, SDC, constraint
and exception checks, the goals (die area, no signal wire on the top metals), the rebuilt
check of the hand-off views, and the own checks for the four-state reset, the scan shift
simulation, hold-buffer area, IR in scan shift and MBIST, and the floorplan. Port budgets
and port skew pass in every mode.

Open, each in signoff/pending with its figure: setup and hold slack, clock slew, SRAM
pin load and slew, 32 antenna nets, one TopMetal1 spacing marker, and the own checks for
clock insertion and skew and for the scan share of wire. Three rounds were made on setup,
hold and the clock tree (runs/closure.rst); the misses of the last one come from the ECO
stage, which took balance stages out of the SRAM clock nets after extraction, so the hold
sessions saw the SRAM clocks early and the rerouted SRAMs were clocked up to 1.2 ns late.
No release run with `--release` was made, since the design is not signed off
(runs/release_1.0.rst).

A fourth round (`make signoff` on a clean clone at commit a04f84a, `THREADS=8`, build
folder `runE`) gives the SRAM leaves no balance stages at the tree and repairs antennas on
the detailed routing. It closed the antenna check and the SRAM input slew limits and took
hold from -0.56 to -0.19 ns (1 to 12 endpoints, all at BIST pins of two macros and one
collar), while setup went from -1.05 to -1.31 ns (clock-gate enables of the hysteresis
inverter, and coef_bank_2 into lane 0, whose SRAM clock net reaches a dummy load of the
tree 800 um away; runs/closure.rst, round four). signoff/pending lists that run's misses,
and the views under `handoff/` are that run's, not yet rebuilt by a second run. The flow
at the head of the repository adds a fifth round (dummy loads beside their drivers,
TopMetal1 link straps clear of their own stripes, GDS without time stamps), which no
full run has measured yet.

`make test` passed on a fresh clone at 5318f3c (local run, 6 of 6).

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
