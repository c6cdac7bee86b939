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

The routed die of round twelve's run (`runY`, commit a649d90): the 14 SRAM macros in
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

Figures come from round twelve's sign-off run `runY`: `make signoff` at `THREADS=10` on a
clean clone of c28b4b6, which stopped twice on a legalization failure (global routing and
the ECO) and went on each time from the stage that changed, in the same checkout moved to
a4c1856 and then a649d90. The stages before each restart had the same inputs, so the
figures are those of a clean checkout of a649d90 (runs/closure.rst, round twelve). The head
differs from a649d90 in the RTL (the lanes' coefficient reads), the tree stage, the repair
legalization, the ECO and the functional constraints (runs/closure.rst, rounds thirteen and
fourteen). **No sign-off run of the head has finished, and the design is not signed off.**
`runY`'s verdict was
`SIGNOFF FAIL bobbinet (not signed off): 23 passed; failed: crossings, antenna, clocks, electrical, rebuilt; open: slack`.

| target | limit | measured | source |
|---|---|---|---|
| frame period x lanes (core cycles) | 16,384 | 4,096 x 4 = 16,384 | bench `workload` |
| latency beyond one frame (core cycles) | 250 | 59 | bench `workload` |
| BIST start to done (core cycles) | 20,000 | 15,423 | bench `bist` |
| cells, without buffers and ties | locked setting 64,000 (size check allows 1.5 times) | 35,530 | sign-off `size` |
| lines / branches covered | 90% / 90% | 98.5% / 95.8% | sign-off `coverage` |
| mutants caught, all / control | 85% / 70% | 86.7% / 100.0% (95.0% by the bench alone) | sign-off `mutants` |
| die area | 6,760,000 um2 | 6,760,000 um2 | sign-off `goals` |
| signal wire on TopMetal1 / TopMetal2 | 0 um | 0 / 0 um | sign-off `goals` |
| setup, every mode and corner | 0 ns | -0.820 ns (func, jtag and mbist at slow, 116 endpoints, -18.48 ns; -0.173 ns at typical on one scan path) | sign-off `slack` |
| hold, every mode and corner | 0 ns | passes (+0.050 ns) | sign-off `slack` |
| clock insertion / skew (slow, extracted) | 3.5 / 0.6 ns | 3.494 / 0.612 ns | `scripts/clock_tree_check.tcl` |
| clock slew (typical) | 150 ps | 156.9 ps, 4 pins over | sign-off `clocks` |
| SRAM pin load / slew | 64 fF / Liberty | 168.3 fF at `coef_bank_6` `A_DOUT[18]` (7 pins over), `A_WEN` 0.620 ns (2 pins over) | sign-off `electrical` |
| hold buffers | 10% of cell area | 3.52% | `scripts/hold_buffer_area.py` |
| scan chains | 8, within 1% | 607 to 608 flops (0.16%) | `scripts/check_chains.py` |
| scan shift, final netlist | pass | 8 chains, 0 cells wrong | `scripts/scan_shift_sim.sh` |
| scan nets share of wire | 5% | 5.00% (180.9 of 3,618.5 mm) | `scripts/check_chains.py` |
| IR in scan shift / MBIST (VDD, typical, estimates) | 2% / 2% | 0.851% / 1.235% | `scripts/ir_modes.tcl` |
| IR at the workload (VDD / VSS) | 1.6% | 0.14% / 0.13% | sign-off `ir` |
| power at the workload (typical, estimate) | - | 39.69 mW | sign-off `power` |
| antennas | none | 1 net (ratio 296.6 against 200 on Metal2) | sign-off `antenna` |
| DRC | clean | clean | sign-off `drc` |
| LVS | clean | pass | sign-off `lvs` |

## Status

Closed in `runY`: design, bench, coverage, mutants, gate-level bench, size, equivalence,
RTL match, structure, placement, macros, grid, routing, power, IR, LVS, DRC, corners,
parasitics, SDC, constraint and exception checks, hold in every mode and corner, and the
own checks for the four-state reset checks, the scan shift simulation, the chains and
their share of wire, clock insertion, hold-buffer area, IR in scan shift and MBIST, and the
floorplan.

Open, each in signoff/pending with its figure and cause: setup slack, the SRAM pin limits
(electrical), one antenna net, clock slew on 4 pins, and the own check for clock skew.
Against the figures listed before round eleven's RTL changes, skew (0.612 ns) is better
than 0.962 ns and setup (-0.820 ns) is still worse than -0.435 ns.

Rounds thirteen and fourteen traced these misses and mended each in the flow or the RTL
(runs/closure.rst), but none is yet shown closed by a sign-off run:

- The SRAM read paths into the lanes went through a mux whose inputs lay up to 414 um
  apart on the macro's pin edge. A lane's coefficient read now lands in its bank collar's
  read register, and each SRAM clock leaf aims 0.10 ns ahead of the earliest register that
  takes its macro's data, within the skew limit. On the global routing stage's estimate,
  setup went from -0.62 ns (`runZ`) to -0.08 ns.
- The SRAM pin limits, the clock slew misses and part of the worst setup path came from
  repaired cells that the ECO's wide fallback legalization had moved up to 1 mm. Repaired
  cells are now legalized with their neighbours within 30 um free to move; a resized cell
  that still lands more than 50 um away gets its old master back, and a new buffer that
  does is put on its driver's line again or taken out.
- The skew's earliest sink was an SRAM clock pin, and one clock gate clone far from its
  register made the whole tree late (4.8 ns of insertion on an estimate). The SRAM leaves
  stay inside the registers' spread, and clones move to their registers before the tree is
  built.
- The antenna net was a 330 um Metal2 run whose diodes the router joined through Metal3:
  later routed rounds now put a `buf_8` beside such a gate.
- Scan links through lockup latches have a bound in the functional modes, whichever two
  domains the chain order joins.

Their layout and sign-off run, `runB`, was started on 28bee35 and continued at 13de0dc
from the global routing stage; it had not finished when this was written. No run with
`--release` was made, since the design is not signed off; release 1.1
(runs/release_1.1.rst) is the last release. No ECO script or metal patch outside the make
flow exists, so none is in the tree.

The runs of rounds nine to thirteen (runs/closure.rst):

| run | setup (func, slow) | hold, worst | clock slew (typical) | skew / scan share | verdict |
|---|---|---|---|---|---|
| `runP`, 88cf7aa, clean | -0.429 ns, 95 endpoints | -0.100 ns fast | 247 ps, 5 pins | 0.958 ns / 5.78% | OPEN |
| `runR`, 6969d6f from the ECO on | -0.435 ns, 104 endpoints | passes | 245 ps, 5 pins | 0.962 ns / 5.77% | FAIL: rebuilt (models) |
| `runU`, e77308a, clean | -1.107 ns, 233 endpoints | passes | 128 ps, none over | 1.078 ns / 4.91% | FAIL: clocks (row to remove), rebuilt (views) |
| `runY`, a649d90 (see above) | -0.820 ns, 116 endpoints | passes | 156.9 ps, 4 pins | 0.612 ns / 5.00% | FAIL: crossings (name, mended), antenna, clocks, electrical, rebuilt (views) |
| `runZ`, 8ba22d7 to 50415cc | -0.769 ns after the ECO's repair (its extraction, not sign-off) | not read | not read | 0.489 ns before the ECO / not read | none: stopped in the ECO |

`make test` passed through `.ci/run` on a fresh clone of 28bee35 with an empty home folder
(6 of 6, about 10 minutes); the later commits change the repair legalization, which CI does
not reach, and documents.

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
