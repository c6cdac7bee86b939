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

The routed die of round nine's clean run (`runP`, commit 88cf7aa): the 14 SRAM macros in
three two-row groups, cells coloured by unit, and the ring of 72 pads.

## RTL freeze

The RTL is frozen at commit 173c0d6. The 54% rule gave that RTL a die of 2,600 x
2,600 um (6,760,000 um2). Synthesis now keeps each BIST collar's registers apart, which
adds about 1% of cell area, so the floorplan holds the die at 2,600 um and leaves 55 um
between core and pads to keep the 54% core: 1,848.00 x 1,848.42 um from (375.84, 374.22)
um. A later RTL change needs a reason from a report, a review or a failing test.

## Targets and results

Figures come from round nine's run: `make signoff` on a clean clone of commit 88cf7aa with
an empty build folder and `THREADS=8`, build folder `runP`, from 22:03 on 2026-12-24
(runs/closure.rst, round nine). Its hand-off views equal those committed in 1bea0df, which
came from `runO` (the same ECO on the same routed database), and its sign-off ran at commit
0f66b6e, which removed the electrical row from signoff/pending; neither commit changes an
input of the flow, so `make` rebuilt nothing for them. **The design is not signed off:
the verdict was `SIGNOFF OPEN bobbinet (not signed off): 27 passed; open: slack, clocks`.** No check failed; the open ones fail only on items listed in
signoff/pending. `make signoff` then failed on the own checks for clock insertion, clock
skew and the scan share of wire, which signoff/pending also lists. runs/signoff.csv is
that run's record.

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
| setup, every mode and corner | 0 ns | -0.429 ns (func, mbist and jtag at slow, 95 endpoints; SRAM read data into the lanes) | sign-off `slack` |
| hold, every mode and corner | 0 ns | -0.100 ns at fast and -0.038 ns at typical in every mode, 35 to 45 endpoints; passes at slow | sign-off `slack` |
| clock insertion / skew (slow, extracted) | 3.5 / 0.6 ns | 3.651 / 0.958 ns | `scripts/clock_tree_check.tcl` |
| clock slew (typical) | 150 ps | 247 ps, 5 pins | sign-off `clocks` |
| SRAM pin load / slew | 64 fF / Liberty | all within | sign-off `electrical` |
| hold buffers | 10% of cell area | 2.89% | `scripts/hold_buffer_area.py` |
| scan chains | 8, within 1% | 600 to 601 flops (0.17%) | `scripts/check_chains.py` |
| scan shift, final netlist | pass | 8 chains, 0 cells wrong | `scripts/scan_shift_sim.sh` |
| scan nets share of wire | 5% | 5.78% | `scripts/check_chains.py` |
| IR in scan shift / MBIST (VDD, typical, estimates) | 2% / 2% | 0.789% / 1.170% | `scripts/ir_modes.tcl` |
| IR at the workload (VDD / VSS) | 1.6% | 0.110% / 0.106% | sign-off `ir` |
| power at the workload (typical, estimate) | - | 37.89 mW | sign-off `power` |
| antennas | none | none | sign-off `antenna` |
| DRC | clean | clean | sign-off `drc` |
| LVS | clean | pass | sign-off `lvs` |

## Status

Closed in that run: rebuilt (the committed views), design, bench, coverage, mutants,
gate-level bench (BIST and TAP on the final netlist), size, equivalence, RTL match,
structure, crossings, placement, macros, routing, power, grid, IR, antennas, DRC, LVS,
corners, parasitics, electrical (SRAM pin loads and slews included), SDC, constraint and
exception checks, the goals (die area, no signal wire on the top metals), and the own
checks for the four-state reset, the scan shift simulation, chain balance, hold-buffer
area, IR in scan shift and MBIST, and the floorplan. Port budgets and port skew pass in
every mode.

Open, each in signoff/pending with its figure and cause: setup slack (SRAM read paths into
the lanes and the hysteresis partial sums), hold at fast and typical (scan-data paths whose
capture clock moves when the ECO's antenna diodes reroute the top of a clock tree after the
hold repair), clock slew on 5 register pins, and the own checks for clock insertion, clock
skew and the scan share of wire. runs/closure.rst lists the attempts on each of these.
The scan share of wire has had two well-founded attempts, where the closure work calls for
three before a target may stand as missed, so closure is not finished. No run with `--release` was made, since the design
is not signed off; release 1.1 (runs/release_1.1.rst) is the last release.

The runs of rounds seven to nine, all on 2026-12-24 (runs/closure.rst):

| run | setup (func, slow) | hold, worst | clock slew (typical) | SRAM pins over | verdict |
|---|---|---|---|---|---|
| `runK`, release 1.1 | -0.666 ns, 158 endpoints | -0.019 ns fast, 1 endpoint | 221 ps, 38 pins | 3 | OPEN |
| `runL`, cfcd097, clean | -0.469 ns, 121 endpoints | -0.209 ns slow, -0.138 ns fast | 295 ps, 6 pins | 2 | FAIL: routing, drc, rebuilt |
| `runM`, db6ca92, clean | -0.469 ns, 121 endpoints | -0.209 ns slow, -0.138 ns fast | 295 ps, 6 pins | 2 | FAIL: rtl, rebuilt |
| `runN`, e1808df from the ECO on | -0.436 ns, 98 endpoints | -0.060 ns slow, -0.119 ns fast | 244 ps, 5 pins | 4 | FAIL: rebuilt |
| `runO`, 888b5aa from the ECO on | -0.429 ns, 95 endpoints | -0.038 ns typical, -0.100 ns fast | 247 ps, 5 pins | 0 | FAIL: electrical (row left in pending), rebuilt |
| `runP`, 88cf7aa, clean | -0.429 ns, 95 endpoints | -0.038 ns typical, -0.100 ns fast | 247 ps, 5 pins | 0 | OPEN |

The head of the repository adds one ECO change after `runP`: the diodes that the routed
antenna check asks for on clock nets are placed outside the incremental global routing, so
the clock nets keep their routes. Its one run, `runQ` (the ECO's routing session on
`runO`'s database, without sign-off), read hold at +0.082 ns at fast, +0.106 ns at typical
and +0.122 ns at slow in func, against -0.100, -0.038 and +0.098 ns in `runP`, with setup
at -0.435 ns, by the same timing session that gives sign-off's figure on `runO`'s database.
It has not been through `make signoff`.

`runM`'s `rtl` failure came with a second, optimised read of the RTL that the check made in
that run alone (runs/closure.rst, round nine); `runN` to `runP` pass the check.

`make test` passed through `.ci/run` on a fresh clone of 1bea0df with an empty home folder
(6 of 6, 890 s, with sign-off runs beside it); later commits change the pending list, the
documents and the ECO stage, which CI does not run.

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
