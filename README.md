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

Figures come from round ten's sign-off run `runR`: the ECO stage of commit 1bde60f (in the
checkout at 6969d6f) on the routed database of round nine's clean run `runP` (commit
88cf7aa), with `make signoff` at `THREADS=6` (runs/closure.rst, round ten). It is not a
run from a clean checkout; the last such run is `runP`, whose record runs/signoff.csv
still is. **The design is not signed off: the verdict was `SIGNOFF FAIL bobbinet (not
signed off): 26 passed; failed: rebuilt; open: slack, clocks`.** The rebuilt check failed
on the three Liberty models, which were committed from round nine and differ by about
0.02 ns; `runR`'s models are now committed (96eabbf). The open checks fail only on items
listed in signoff/pending, and `make signoff` then failed on the own checks for clock
insertion, clock skew and the scan share of wire, which signoff/pending also lists.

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
| setup, every mode and corner | 0 ns | -0.435 ns (func, mbist and jtag at slow, 104 endpoints; hysteresis partial sums and SRAM read data into the lanes) | sign-off `slack` |
| hold, every mode and corner | 0 ns | passes | sign-off `slack` |
| clock insertion / skew (slow, extracted) | 3.5 / 0.6 ns | 3.638 / 0.962 ns | `scripts/clock_tree_check.tcl` |
| clock slew (typical) | 150 ps | 245 ps, 5 pins | sign-off `clocks` |
| SRAM pin load / slew | 64 fF / Liberty | all within | sign-off `electrical` |
| hold buffers | 10% of cell area | 2.89% | `scripts/hold_buffer_area.py` |
| scan chains | 8, within 1% | 600 to 601 flops (0.17%) | `scripts/check_chains.py` |
| scan shift, final netlist | pass | 8 chains, 0 cells wrong | `scripts/scan_shift_sim.sh` |
| scan nets share of wire | 5% | 5.77% | `scripts/check_chains.py` |
| IR in scan shift / MBIST (VDD, typical, estimates) | 2% / 2% | 0.789% / 1.169% | `scripts/ir_modes.tcl` |
| IR at the workload (VDD / VSS) | 1.6% | 0.110% / 0.108% | sign-off `ir` |
| power at the workload (typical, estimate) | - | 37.90 mW | sign-off `power` |
| antennas | none | none | sign-off `antenna` |
| DRC | clean | clean | sign-off `drc` |
| LVS | clean | pass | sign-off `lvs` |

## Status

Closed in that run: design, bench, coverage, mutants, gate-level bench (BIST and TAP on
the final netlist), size, equivalence, RTL match, structure, crossings, placement,
macros, routing, power, grid, IR, antennas, DRC, LVS, corners, parasitics, electrical
(SRAM pin loads and slews included), SDC, constraint and exception checks, the goals (die
area, no signal wire on the top metals), hold in every mode and corner, and the own
checks for the four-state reset, the scan shift simulation, chain balance, hold-buffer
area, IR in scan shift and MBIST, and the floorplan. Port budgets and port skew pass in
every mode.

Open, each in signoff/pending with its figure and cause: setup slack, clock slew on 5
register pins, and the own checks for clock insertion, clock skew and the scan share of
wire. runs/closure.rst lists the attempts on each of these. The third attempt on the scan
share of wire is in the flow but has not reached a routed run, and the changes below have
no sign-off yet, so closure is not finished. No run with `--release` was
made, since the design is not signed off; release 1.1 (runs/release_1.1.rst) is the last
release.

The head of the repository changes the flow after `runR`, and no sign-off run has the
whole of it yet:

- mirroring kept after the tree (45770b0), with the antenna repairs and the SRAM pin pass
  run with every placed cell locked (c48b398, f5cbf1e), and the scan-enable trunk on the
  spanning tree of its heads (5321e2a), for the scan share of wire;
- the technology LEF's wire resistance for the global-route estimate (6978cf6), and
  `buf_16` on long tree nets with the registers moved off branch nets (4b43e0e), for the
  clock targets and setup.

`ctsT` ran the flow of 4b43e0e from global placement to detailed routing: on its own
extraction before the ECO it reads clock insertion 3.171 ns and clock slew 147 ps at
typical with no pin over 150 ps, against 3.626 ns and 250 ps on `runP`'s routed database
read the same way, and setup -0.526 ns against -0.441 ns. After its ECO hold passes,
insertion reads 3.165 ns and clock slew 157 ps on 2 pins, but setup fell to -0.763 ns,
because the ECO's hold sessions put about 2 ns of delay cells on a hysteresis path; its
sign-off had not finished when this was written. It does not have the locked steps or the
new scan-enable trunk. A useful-skew pass on the leaves that capture SRAM read data
(532a7d9) took the tree stage's TNS from -2.83 to -0.40 ns on the placement estimate, but
the global routing stage then failed on its tree (GRT-0232, routing congestion too high,
in the SRAM pin pass), so it was reverted (bd9d92f).

The runs of rounds eight to ten (runs/closure.rst):

| run | setup (func, slow) | hold, worst | clock slew (typical) | SRAM pins over | verdict |
|---|---|---|---|---|---|
| `runN`, e1808df from the ECO on | -0.436 ns, 98 endpoints | -0.060 ns slow, -0.119 ns fast | 244 ps, 5 pins | 4 | FAIL: rebuilt |
| `runO`, 888b5aa from the ECO on | -0.429 ns, 95 endpoints | -0.038 ns typical, -0.100 ns fast | 247 ps, 5 pins | 0 | FAIL: electrical (row left in pending), rebuilt |
| `runP`, 88cf7aa, clean | -0.429 ns, 95 endpoints | -0.038 ns typical, -0.100 ns fast | 247 ps, 5 pins | 0 | OPEN |
| `runR`, 6969d6f from the ECO on | -0.435 ns, 104 endpoints | passes | 245 ps, 5 pins | 0 | FAIL: rebuilt (models) |

`make test` passed through `.ci/run` on a fresh clone of 532a7d9 with an empty home folder
(6 of 6, 975 s, with other runs beside it); the later commits change documents, the
pending list, a comment in a flow file and the tree stage, none of which CI runs.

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
