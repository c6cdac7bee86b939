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

The routed die of the closing run of round five (`runH`, commit 694d974): the 14 SRAM macros in
three two-row groups, cells coloured by unit, and the ring of 72 pads.

## RTL freeze

The RTL is frozen at commit 173c0d6. The 54% rule gave that RTL a die of 2,600 x
2,600 um (6,760,000 um2). Synthesis now keeps each BIST collar's registers apart, which
adds about 1% of cell area, so the floorplan holds the die at 2,600 um and leaves 55 um
between core and pads to keep the 54% core: 1,848.00 x 1,848.42 um from (375.84, 374.22)
um. A later RTL change needs a reason from a report, a review or a failing test.

## Targets and results

Figures come from the closing run of round five: `make signoff` once on a clean clone
with an empty build folder, at commit 694d974 with `THREADS=8`, build folder `runH`, 00:35
to 02:50 on 2026-12-24 (runs/closure.rst, round five; runs/signoff.csv is its record).
Release 1.0 is the second clean run of that flow: `make signoff` on a clean clone of
commit 53f28c4, which adds `runH`'s hand-off views, with `THREADS=8`, build folder `runI`,
02:53 to 05:22. It rebuilt every view of `runH` bit for bit, GDS, netlists and SPEF
included, so the figures below stand for both runs (runs/release_1.0.rst, with the sha256
of each view). **The design is not signed off: the release run's verdict was `SIGNOFF
OPEN bobbinet (not signed off): 26 passed; open: slack, clocks, electrical`.** No check
failed; the open ones fail only on the items listed in signoff/pending. (`runH` itself read
`failed: drc, rebuilt`: DRC found no marker but still had its pending row, and the views
committed then were round four's.)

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
| setup, every mode and corner | 0 ns | -0.958 ns (func, mbist and jtag at slow; SRAM read data into the lanes) | sign-off `slack` |
| hold, every mode and corner | 0 ns | -0.030 ns at fast, 1 endpoint; passes at slow and typical | sign-off `slack` |
| clock insertion / skew (slow, extracted) | 3.5 / 0.6 ns | 3.299 / 0.830 ns | `scripts/clock_tree_check.tcl` |
| clock slew (typical) | 150 ps | 254 ps, 25 pins | sign-off `clocks` |
| SRAM pin load / slew | 64 fF / Liberty | 13 outputs over (117.5 fF), 1 input over (1.009 ns) | sign-off `electrical` |
| hold buffers | 10% of cell area | 2.92% | `scripts/hold_buffer_area.py` |
| scan chains | 8, within 1% | 600 to 601 flops (0.17%) | `scripts/check_chains.py` |
| scan shift, final netlist | pass | 8 chains, 0 cells wrong | `scripts/scan_shift_sim.sh` |
| scan nets share of wire | 5% | 5.80% | `scripts/check_chains.py` |
| IR in scan shift / MBIST (VDD, typical, estimates) | 2% / 2% | 0.789% / 1.174% | `scripts/ir_modes.tcl` |
| IR at the workload (VDD / VSS) | 1.6% | 0.093% / 0.127% | sign-off `ir` |
| power at the workload (typical, estimate) | - | 35.45 mW | sign-off `power` |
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

Open, each in signoff/pending with its figure: setup slack (SRAM read paths, whose
macros are clocked up to 0.9 ns after the registers that take their data, and a few
register paths) and one hold endpoint at the fast corner, clock slew at the rx_buffer
collar leaf, SRAM data-output load and one BIST input slew, and the own checks for clock
skew and for the scan share of wire. Five rounds were made on setup, hold and the clock
tree, and a sixth is below (runs/closure.rst). No run with `--release` was made, since
the design is not signed off (runs/release_1.0.rst).

A sixth round is in the flow at the head of the repository (commit 13d3c6e): the tree is
balanced on a global routing of the placed design instead of the placement estimate, and
each SRAM leaf hangs where its macro is clocked at the early end of the registers. A
clean `make signoff` of that commit (`THREADS=6`, build folder `runJ`, 02:54 to 05:49)
and a run on `runH`'s placement (`runU`) built the same views bit for bit. They took setup
from -0.96 to -0.67 ns (158 endpoints, TNS -21.4 ns), hold to -0.019 ns on one endpoint and
the SRAM outputs over 64 fF from 13 to 2, while the own-script skew rose from 0.830 to
0.990 ns and the scan share of wire from 5.80 to 5.94% (runs/closure.rst, round six). Its
worst path is the enable of the hysteresis clock-gate clones again. `runJ`'s verdict was
`SIGNOFF FAIL ... failed: rebuilt; open: slack, clocks, electrical`: the views under
`handoff/`, signoff/pending, runs/signoff.csv and the documents stay those of release 1.0,
so a `make signoff` at the head fails the rebuilt check until round six has a release run
of its own.

`make test` passed on a fresh clone at a23420f (local run, 6 of 6, 501 s); later commits change documents only.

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
