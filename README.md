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

The routed die of round sixteen's run (`runW`, the flow of b622d9f): the 14 SRAM macros in
three two-row groups, cells coloured by unit, and the ring of 72 pads.

## RTL freeze

The RTL is frozen at commit 173c0d6. The 54% rule gave that RTL a die of 2,600 x
2,600 um (6,760,000 um2). Synthesis now keeps each BIST collar's registers apart, which
adds about 1% of cell area, so the floorplan holds the die at 2,600 um and leaves 55 um
between core and pads to keep the 54% core: 1,848.00 x 1,848.42 um from (375.84, 374.22)
um. A later RTL change needs a reason from a report, a review or a failing test.

Six changes came after the freeze. The first five each have a bench case that failed
before it and passes after it (runs/bench.rst). The sixth comes from the setup report: the
SRAM read paths into the lanes could not close through a mux across the macro's pin edge
(runs/closure.rst, round fourteen), and the bench passes before and after it.

| commit | change | failing case |
|---|---|---|
| e77308a | one release toggle per buffer half, each counted by the receiver | `releases`: both halves released while `rx_clk` is stopped, every later frame dropped |
| 5b3c17d | TAP busy ends on a start acknowledge from the MBIST controller | `bist_stopped_tck`: BIST run with `tck` stopped reads busy for ever |
| e3c73c1 | `ROW_SHIFT` registered once per pass in the hysteresis inverter | `row_shift_write`: a write between operator groups gives one actuator two `x` |
| 40560b2 | no reset on the SPI holding register, `rst_n` on its toggle only | `reset_skew_tb`: `rst_n` skew lets a copy write 0xBEEF to coefficient 0x0000 |
| d643667 | lane clock gate held open by the registered sweep | `sweep_cut`: a clear or BIST start in a sweep's first cycle gates a busy lane |
| 03fff56 | a lane's coefficient read lands in its bank collar's read register | setup: `coef_bank_0` into lane 0 `access_half[8]` at -0.613 ns on the tree stage's global routes |

## Targets and results

Figures come from round sixteen's sign-off run `runW`: `make signoff` at `THREADS=10` from
a clean clone into an empty build folder. The tree stage and the stages before it ran at
696da8f, the ECO at bd2ebbf and its second round and everything after it at b622d9f. A
fault of the new ECO stopped the run twice, and after each fix `make signoff` was started
again in the same build; since the stages rerun when the content of their inputs changes,
that rebuilt only the ECO and what follows it, and a clean make of b622d9f runs the same
scripts on the same inputs (runs/closure.rst, round sixteen). The head's flow is that of
b622d9f; later commits change documents, the pending list and the views only. The own
checks ran on the same final files beside sign-off, since the make was stopped by mistake
before it reached them. **The design
is not signed off.** The verdict was
`SIGNOFF FAIL bobbinet (not signed off): 26 passed; failed: rebuilt; open: slack, electrical`.
The failure was the views of `runB`, which this commit replaces with `runW`'s; with this
commit's pending list and views, `signoff run --only rebuilt,slack,electrical` on `runW`'s
build gives the result in Status.

| target | limit | measured | source |
|---|---|---|---|
| frame period x lanes (core cycles) | 16,384 | 4,096 x 4 = 16,384 | bench `workload` |
| latency beyond one frame (core cycles) | 250 | 59 | bench `workload` |
| BIST start to done (core cycles) | 20,000 | 15,423 | bench `bist` |
| cells, without buffers and ties | locked setting 64,000 (size check allows 1.5 times) | 35,679 | sign-off `size` |
| lines / branches covered | 90% / 90% | 98.2% / 95.4% by the bench alone | sign-off `coverage` |
| mutants caught, all / control | 85% / 70% | 86.7% / 100.0% (95.0% by the bench alone) | sign-off `mutants` |
| die area | 6,760,000 um2 | 6,760,000 um2 | sign-off `goals` |
| signal wire on TopMetal1 / TopMetal2 | 0 um | 0 / 0 um | sign-off `goals` |
| setup, every mode and corner | 0 ns | -0.506 ns (func, jtag and mbist at slow, 18 endpoints, -2.37 ns; hysteresis partial products of operator 1) | sign-off `slack` |
| hold, every mode and corner | 0 ns | passes | sign-off `slack` |
| clock insertion / skew (slow, extracted) | 3.5 / 0.6 ns | 3.250 / 0.549 ns | `scripts/clock_tree_check.tcl` |
| clock slew (typical) | 150 ps | passes | sign-off `clocks` |
| SRAM pin load / slew | 64 fF / 0.595 ns | load passes; 0.6125 ns at `coef_bank_1` `A_MEN` (1 pin over) | sign-off `electrical` |
| hold buffers | 10% of cell area | 2.92% | `scripts/hold_buffer_area.py` |
| scan chains | 8, within 1% | 591 to 592 flops (0.17%) | `scripts/check_chains.py` |
| scan shift, final netlist | pass | 8 chains, 0 cells wrong | `scripts/scan_shift_sim.sh` |
| scan nets share of wire | 5% | 4.83% (177.3 of 3,671.4 mm) | `scripts/check_chains.py` |
| IR in scan shift / MBIST (VDD, typical, estimates) | 2% / 2% | 0.916% / 1.301% | `scripts/ir_modes.tcl` |
| IR at the workload (VDD / VSS) | 1.6% | 0.097% / 0.113% | sign-off `ir` |
| power at the workload (typical, estimate) | - | 38.33 mW | sign-off `power` |
| antennas | none | none | sign-off `antenna` |
| antennas with the macros' metal and gates (GDS) | ratio 200 | 2 gate shapes at 272 on Metal3 inside `u_rx_buffer` by `B_ADDR[5]` (see Known issues) | `scripts/gds_rules.py antenna` |
| the kit's recommended rules (GDS) | none | no TM2.bR; 617 Pad.fR markers at the bond pads (see Known issues) | `scripts/gds_rules.py recommended` |
| DRC | clean | clean | sign-off `drc` |
| LVS | clean | pass | sign-off `lvs` |

## Status

Closed in `runW`: design, bench, coverage, mutants, gate-level bench, size, equivalence,
RTL match, structure, crossings, placement, macros, grid, routing, antennas, power, IR,
LVS, DRC, corners, parasitics, clocks (clock slew and port skew), SDC, constraint and
exception checks, hold in every mode and corner, the SRAM pin loads, the views (rebuilt,
with this commit's views), and the own checks for the four-state reset checks, the scan
shift simulation, the chains and their share of wire, clock insertion and skew,
hold-buffer area, IR in scan shift and MBIST, and the floorplan.

Open, each in signoff/pending with its figure and cause:

- Setup, -0.506 ns on 18 endpoints at the slow corner, all hysteresis partial products of
  operator 1. The worst path starts at `play_state[1][10]` and passes three hold cells
  (1.84 ns) at that register's output, which the ECO's fast-corner hold sessions put on
  the segment that the long paths share, and its capture clock is 0.36 ns ahead of the
  launch. The cells serve the hold of the branch into `hyst_state_0` `A_DIN[26]`, a write
  data pin that asks 2.03 ns of hold at fast, and a hold session sees one corner only. This
  is worse than `runB`'s -0.361 ns and than the -0.435 ns listed before round eleven's RTL
  changes.
- Input slew at `coef_bank_1` `A_MEN`, 0.6125 ns against 0.5952 ns at the slow corner on
  that one pin. Its net, from a `nor2b_1`, carries a pin diode that the ECO placed 108.7 um
  away after its SRAM pin pass had judged the slew.

Under Known issues, not in signoff/pending, since `signoff` does not show them: one SRAM
address input over the antenna ratio with the macro's metal counted, and the Pad.fR markers
at the bond pads. TM2.bR, which round fifteen's layout had, is not found on `runW`'s GDS.

Round sixteen made the head's flow reach a final database and mended hold and the SRAM pin
loads: the ECO moves no routed cell (its routing had stopped at 616 violations in `runT`),
its SRAM pin and setup repair runs before its hold sessions, a second hold round follows
its routing, and every repair cell and pin diode is measured against the pins that it
serves (runs/closure.rst, round sixteen). No run with `--release` was made, since the
design is not signed off; release 1.1 (runs/release_1.1.rst) is the last release. No ECO
script or metal patch outside the make flow exists, so none is in the tree.

The runs of rounds nine to sixteen (runs/closure.rst):

| run | setup (func, slow) | hold, worst | clock slew (typical) | skew / scan share | verdict |
|---|---|---|---|---|---|
| `runP`, 88cf7aa, clean | -0.429 ns, 95 endpoints | -0.100 ns fast | 247 ps, 5 pins | 0.958 ns / 5.78% | OPEN |
| `runR`, 6969d6f from the ECO on | -0.435 ns, 104 endpoints | passes | 245 ps, 5 pins | 0.962 ns / 5.77% | FAIL: rebuilt (models) |
| `runU`, e77308a, clean | -1.107 ns, 233 endpoints | passes | 128 ps, none over | 1.078 ns / 4.91% | FAIL: clocks (row to remove), rebuilt (views) |
| `runY`, a649d90 | -0.820 ns, 116 endpoints | passes | 156.9 ps, 4 pins | 0.612 ns / 5.00% | FAIL: crossings (name, mended), antenna, clocks, electrical, rebuilt (views) |
| `runZ`, 8ba22d7 to 50415cc | -0.769 ns after the ECO's repair (its extraction, not sign-off) | not read | not read | 0.489 ns before the ECO / not read | none: stopped in the ECO |
| `runB`, 28bee35 and 13de0dc | -0.361 ns, 12 endpoints | -0.038 ns fast | passes | 0.666 ns / 4.99% | FAIL: antenna, clocks (rows to remove), rebuilt (views) |
| `runT`, ba69f95 to 8a78159 | -0.51 ns on the global-route estimate | -0.27 ns on the global-route estimate | not read | not read | none: stopped in the ECO's routing |
| `runW`, 696da8f to b622d9f (see above) | -0.506 ns, 18 endpoints | passes | passes | 0.549 ns / 4.83% | FAIL: rebuilt (views) |

`make test` passed through `.ci/run` on a fresh clone of 9ac6490 with an empty home folder
(6 of 6, about 7 minutes); the later commits change documents only.

## Known issues

Faults that `signoff` does not show, found on `runW`'s final GDS by the kit's decks through
`scripts/gds_rules.py`.

| name | figure | state |
|---|---|---|
| antenna with the macros' metal and gates: `u_core.u_rx_buffer.u_macro/B_ADDR[5]` (net `net8887`) | 2 gate shapes inside `u_rx_buffer` at (602.6, 1601) um, ratio 272 on Metal3 against 200; the pins there are `B_ADDR[5]` and `B_BIST_ADDR[5]`, whose nets have no pin diode, since the global routing stage found no site within 100 um of them | open; every other SRAM and pad gate passes |
| recommended rule Pad.fR (metal exit length at the bond pads, 7 um) | 617 markers, 505 on Metal2, 72 on Metal3 and 40 on TopMetal2, where each `bondpad_70x70` meets its I/O cell at the platform's offset (5, -70) um | not mended; the sign-off DRC notes the same rule where a bond pad meets its I/O cell and leaves those markers uncounted inside the pads (895 there) |

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; top `bobbinet` (pads), core `bobbinet_core` |
| tb/ | self-checking top-level testbench (`bobbinet_tb`) and the BIST fault bench (`bist_fault_tb`) |
| model/ | bit-exact reference model in Python and the vector generator |
| tests/cases/ | vectors written by `python3 model/make_vectors.py`, the four-state and scan shift testbenches, and the generator of a bad layout for the GDS rule checks |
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
