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

The routed die of round eleven's clean run (`runU`, commit e77308a): the 14 SRAM macros in
three two-row groups, cells coloured by unit, and the ring of 72 pads.

## RTL freeze

The RTL is frozen at commit 173c0d6. The 54% rule gave that RTL a die of 2,600 x
2,600 um (6,760,000 um2). Synthesis now keeps each BIST collar's registers apart, which
adds about 1% of cell area, so the floorplan holds the die at 2,600 um and leaves 55 um
between core and pads to keep the 54% core: 1,848.00 x 1,848.42 um from (375.84, 374.22)
um. A later RTL change needs a reason from a report, a review or a failing test.

Five changes came after the freeze, each with a bench case that failed before it and
passes after it (runs/bench.rst):

| commit | change | failing case |
|---|---|---|
| e77308a | one release toggle per buffer half, each counted by the receiver | `releases`: both halves released while `rx_clk` is stopped, every later frame dropped |
| 5b3c17d | TAP busy ends on a start acknowledge from the MBIST controller | `bist_stopped_tck`: BIST run with `tck` stopped reads busy for ever |
| e3c73c1 | `ROW_SHIFT` registered once per pass in the hysteresis inverter | `row_shift_write`: a write between operator groups gives one actuator two `x` |
| 40560b2 | no reset on the SPI holding register, `rst_n` on its toggle only | `reset_skew_tb`: `rst_n` skew lets a copy write 0xBEEF to coefficient 0x0000 |
| d643667 | lane clock gate held open by the registered sweep | `sweep_cut`: a clear or BIST start in a sweep's first cycle gates a busy lane |

## Targets and results

Figures come from round eleven's sign-off run `runU`: `make signoff` on a clean clone of
commit e77308a (the RTL with the five changes above) at `THREADS=10` (runs/closure.rst,
round eleven). **The design is not signed off: the verdict was `SIGNOFF FAIL bobbinet (not
signed off): 26 passed; failed: clocks, rebuilt; open: slack`.** The clocks check failed
only because nothing failed under its pending row any more, which is now removed. The
rebuilt check failed on the hand-off views committed from round ten (the Liberty models and
the chain file); `runU`'s views are now committed. `make signoff` then failed on the own
check for clock skew, which signoff/pending lists. `runU`'s checkout has the bench before
its four new runs. The head's twelve runs passed on the same RTL, and on `runU`'s
synthesized and final netlists `signoff run --only design,bench,gatesim` passed every run
from three random starts and from all ones (runs/closure.rst, round eleven).

| target | limit | measured | source |
|---|---|---|---|
| frame period x lanes (core cycles) | 16,384 | 4,096 x 4 = 16,384 | bench `workload` |
| latency beyond one frame (core cycles) | 250 | 59 | bench `workload` |
| BIST start to done (core cycles) | 20,000 | 15,423 | bench `bist` |
| cells, without buffers and ties | locked setting 64,000 (size check allows 1.5 times) | 35,796 | sign-off `size` |
| lines / branches covered | 90% / 90% | 98.5% / 95.8% | sign-off `coverage` |
| mutants caught, all / control | 85% / 70% | 86.7% / 100.0% (95.0% by the bench alone) | sign-off `mutants` |
| die area | 6,760,000 um2 | 6,760,000 um2 | sign-off `goals` |
| signal wire on TopMetal1 / TopMetal2 | 0 um | 0 / 0 um | sign-off `goals` |
| setup, every mode and corner | 0 ns | -1.107 ns (func and jtag at slow, 233 endpoints; -0.712 ns in mbist; the bank enable to the SRAM `A_MEN` pins and SRAM read data into lane 0) | sign-off `slack` |
| hold, every mode and corner | 0 ns | passes (+0.027 ns) | sign-off `slack` |
| clock insertion / skew (slow, extracted) | 3.5 / 0.6 ns | 3.241 / 1.078 ns | `scripts/clock_tree_check.tcl` |
| clock slew (typical) | 150 ps | 128 ps, no pin over | sign-off `clocks` |
| SRAM pin load / slew | 64 fF / Liberty | all within | sign-off `electrical` |
| hold buffers | 10% of cell area | 2.90% | `scripts/hold_buffer_area.py` |
| scan chains | 8, within 1% | 601 flops each (0.00%) | `scripts/check_chains.py` |
| scan shift, final netlist | pass | 8 chains, 0 cells wrong | `scripts/scan_shift_sim.sh` |
| scan nets share of wire | 5% | 4.91% | `scripts/check_chains.py` |
| IR in scan shift / MBIST (VDD, typical, estimates) | 2% / 2% | 0.916% / 1.417% | `scripts/ir_modes.tcl` |
| IR at the workload (VDD / VSS) | 1.6% | 0.108% / 0.131% | sign-off `ir` |
| power at the workload (typical, estimate) | - | 38.67 mW | sign-off `power` |
| antennas | none | none | sign-off `antenna` |
| DRC | clean | clean | sign-off `drc` |
| LVS | clean | pass | sign-off `lvs` |

## Status

Closed in `runU`: design, bench, coverage, mutants, gate-level bench, size, equivalence,
RTL match, structure, crossings, placement, macros, routing, power, grid, IR, antennas, DRC,
LVS, corners, parasitics, electrical, SDC, constraint and exception checks, the goals, hold
in every mode and corner, clock slew, and the own checks for the four-state reset checks,
the scan shift simulation, the chains and their share of wire, clock insertion,
hold-buffer area, IR in scan shift and MBIST, and the floorplan. Clock slew, clock
insertion and the scan share of wire were open in round ten and are met here.

Open, each in signoff/pending with its figure and cause: setup slack, and the own check
for clock skew. Setup is worse than round ten's -0.435 ns: the global-route estimate that
every repair reads put Metal5 at half its extracted capacitance, which the platform's
higher wire resistance had offset until round ten took the LEF's (runs/closure.rst, round
eleven). Metal4 and Metal5 now take capacitances fitted to `runU`'s extraction (1d7fd31).
With them, `runV` (the flow of 1d7fd31, through detailed routing only) reads -0.48 ns and
-7.4 ns of TNS on its routed database's extraction before the ECO, where `runU` read -1.04
and -32.8 ns at the same stage; no run has taken it through the ECO and sign-off yet. No run with `--release` was made, since the design is not
signed off; release 1.1 (runs/release_1.1.rst) is the last release. The RTL changes needed
no ECO script or metal patch, so there is none in the tree.

The runs of rounds nine to eleven (runs/closure.rst):

| run | setup (func, slow) | hold, worst | clock slew (typical) | skew / scan share | verdict |
|---|---|---|---|---|---|
| `runP`, 88cf7aa, clean | -0.429 ns, 95 endpoints | -0.100 ns fast | 247 ps, 5 pins | 0.958 ns / 5.78% | OPEN |
| `runR`, 6969d6f from the ECO on | -0.435 ns, 104 endpoints | passes | 245 ps, 5 pins | 0.962 ns / 5.77% | FAIL: rebuilt (models) |
| `runU`, e77308a, clean | -1.107 ns, 233 endpoints | passes | 128 ps, none over | 1.078 ns / 4.91% | FAIL: clocks (row to remove), rebuilt (views) |

`make test` passed through `.ci/run` on a fresh clone of 3b7662e with an empty home folder
(6 of 6, 741 s, with other runs beside it); the later commits change documents and the
pending list only.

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
four-state reset checks (`scripts/reset_xcheck.sh`, which looks for unknown pins after
reset and checks that kept coefficients survive an `rst_n` that reaches the SPI holding
flops before the core), `signoff run signoff/bobbinet.toml --only
lock,design,bench,coverage,mutants`, the flow through global placement with its checks
(unconstrained endpoints, unmatched constraints, macro legality, unconnected
supplies), `signoff run --early` on the placed database, and the floorplan check
(`scripts/check_floorplan.py`). `make signoff` builds everything, runs `make handoff` and the sign-off, then the
own checks; `make place` builds the design through detailed
placement and writes the placed timing report. Stages rerun when the content of
their inputs changes. `build/` may be a link to a cache folder.
