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

The routed die of round fourteen's run (`runB`, commit 13de0dc): the 14 SRAM macros in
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

Figures come from round fourteen's sign-off run `runB`: `make signoff` at `THREADS=10` in one
checkout, from synthesis at 28bee35 and from the global routing stage at 13de0dc, which
changes only a proc that the tree stage does not call (runs/closure.rst, round fourteen).
The head's flow is newer than `runB`'s: round fifteen widened the gap between the supply
rings, puts antenna diodes at the SRAM and pad pins and changed the ECO's antenna repair
(runs/closure.rst, round fifteen), and its run `runT` stopped in the ECO's routing, so no
figure below comes from the head's flow. **The design is not signed off.** The verdict was
`SIGNOFF FAIL bobbinet (not signed off): 24 passed; failed: antenna, clocks, rebuilt; open: slack, electrical`.
The three failures were the pending rows of two checks that now pass and the views of the
previous run; with this commit's pending list and views, `signoff run --only
antenna,clocks,rebuilt,electrical,slack` on `runB`'s build gives the result in Status.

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
| setup, every mode and corner | 0 ns | -0.361 ns (func, jtag and mbist at slow, 12 endpoints, -0.81 ns; the overrun counter, hysteresis partial products and one lane 1 `coef_word` bit) | sign-off `slack` |
| hold, every mode and corner | 0 ns | -0.038 ns at fast in every mode (3 endpoints, worst a scan link) | sign-off `slack` |
| clock insertion / skew (slow, extracted) | 3.5 / 0.6 ns | 3.497 / 0.666 ns | `scripts/clock_tree_check.tcl` |
| clock slew (typical) | 150 ps | passes | sign-off `clocks` |
| SRAM pin load / slew | 64 fF / Liberty | 86.08 fF at `rx_buffer` `B_DOUT[14]` (4 pins over); slew passes | sign-off `electrical` |
| hold buffers | 10% of cell area | 3.04% | `scripts/hold_buffer_area.py` |
| scan chains | 8, within 1% | 591 to 592 flops (0.17%) | `scripts/check_chains.py` |
| scan shift, final netlist | pass | 8 chains, 0 cells wrong | `scripts/scan_shift_sim.sh` |
| scan nets share of wire | 5% | 4.99% (178.5 of 3,578.7 mm) | `scripts/check_chains.py` |
| IR in scan shift / MBIST (VDD, typical, estimates) | 2% / 2% | 0.930% / 1.308% | `scripts/ir_modes.tcl` |
| IR at the workload (VDD / VSS) | 1.6% | 0.139% / 0.136% | sign-off `ir` |
| power at the workload (typical, estimate) | - | 38.65 mW | sign-off `power` |
| antennas | none | none | sign-off `antenna` |
| antennas with the macros' metal and gates (GDS) | ratio 200 | 4 SRAM inputs at 227 to 250 (GDS of 33e7c87, the flow of `runB`); not run on `runB` | `scripts/gds_rules.py antenna` |
| the kit's recommended rules (GDS) | none | TM2.bR at 2 places (GDS of 33e7c87); not run on `runB` | `scripts/gds_rules.py recommended` |
| DRC | clean | clean | sign-off `drc` |
| LVS | clean | pass | sign-off `lvs` |

## Status

Closed in `runB`: design, bench, coverage, mutants, gate-level bench, size, equivalence,
RTL match, structure, crossings, placement, macros, grid, routing, antennas, power, IR,
LVS, DRC, corners, parasitics, clocks (clock slew and port skew), SDC, constraint and
exception checks, the views (rebuilt), and the own checks for the four-state reset
checks, the scan shift simulation, the chains and their share of wire, clock insertion,
hold-buffer area, IR in scan shift and MBIST, and the floorplan.

Open, each in signoff/pending with its figure and cause:

- Setup, -0.361 ns on 12 endpoints. The overrun counter's path carries three hold delay
  cells (2.2 ns) that the hold sessions put on segments it shares with short paths, and
  the ECO's setup repair only sizes cells; the hysteresis partial products miss by up to
  0.137 ns and one lane 1 coefficient read by 0.033 ns. This is better than the -0.435 ns
  listed before round eleven's RTL changes and than `runY`'s -0.820 ns.
- Hold, -0.038 ns at the fast corner on 3 endpoints (a scan link and two `hyst_state_1`
  inputs), which passed in `runY`. The ECO's setup sizing and its routing of every net
  come after the hold sessions, and no hold check follows them.
- SRAM output load on the two-port buffers by the pad strips, 86.08 fF against 64 fF on
  4 pins (`runY`: 168.3 fF on 7 pins), where the pin buffers find sites only 70 to 150 um
  away.
- The own check for clock skew, 0.666 ns against 0.6 ns (`runY` 0.612 ns; 0.962 ns before
  round eleven's RTL changes): the earliest sink is an SRAM clock pin, which the leaves now
  place at the earliest the skew guard allows.

The misses of `runY` that round fourteen closed: the SRAM read paths into the lanes (a
mux across the macro pin edge, now the bank collar's read register, with per-macro SRAM
clock targets), the SRAM pin loads of the coefficient banks, the clock slew misses and the
antenna net. The mends are listed in runs/closure.rst, rounds thirteen and fourteen. No
ECO of the remaining misses was tried.

With this commit's pending list and views, `signoff run signoff/bobbinet.toml -D
build=BUILD --only antenna,clocks,rebuilt,electrical,slack` on `runB`'s build passes
antenna, clocks and rebuilt and leaves electrical and slack open on their rows. No run with
`--release` was made, since the design is not signed off; release 1.1
(runs/release_1.1.rst) is the last release. No ECO script or metal patch outside the make
flow exists, so none is in the tree.

Round fifteen took up two faults that the sign-off command does not show, found on the GDS
of 33e7c87 built from a clean checkout: four SRAM address inputs over the antenna ratio once
the macros' own wires and gates are counted, and TM2.bR between the north and south supply
rings, which stood 3 um apart. The rings now stand 5 um apart, every SRAM and pad input and
every gate that an SRAM or pad output drives gets its own diode in the global routing stage,
and `scripts/gds_rules.py` checks both on the final GDS among the own checks. Its run `runT`
routed cleanly up to the ECO, but the ECO's routing still had 616 violations after
ten iterations and 2 h 15 min and was stopped, so the head has no final database and both faults
stay open under Known issues. On `runT`'s main routing, streamed before the ECO, the recommended rules
found no TM2.bR, and the antenna check found no SRAM pin over the ratio, one gate inside
`u_creep_memory` at 201 and otherwise only the nets that `check_antennas` names there and the
ECO repairs.

The runs of rounds nine to fifteen (runs/closure.rst):

| run | setup (func, slow) | hold, worst | clock slew (typical) | skew / scan share | verdict |
|---|---|---|---|---|---|
| `runP`, 88cf7aa, clean | -0.429 ns, 95 endpoints | -0.100 ns fast | 247 ps, 5 pins | 0.958 ns / 5.78% | OPEN |
| `runR`, 6969d6f from the ECO on | -0.435 ns, 104 endpoints | passes | 245 ps, 5 pins | 0.962 ns / 5.77% | FAIL: rebuilt (models) |
| `runU`, e77308a, clean | -1.107 ns, 233 endpoints | passes | 128 ps, none over | 1.078 ns / 4.91% | FAIL: clocks (row to remove), rebuilt (views) |
| `runY`, a649d90 (see above) | -0.820 ns, 116 endpoints | passes | 156.9 ps, 4 pins | 0.612 ns / 5.00% | FAIL: crossings (name, mended), antenna, clocks, electrical, rebuilt (views) |
| `runZ`, 8ba22d7 to 50415cc | -0.769 ns after the ECO's repair (its extraction, not sign-off) | not read | not read | 0.489 ns before the ECO / not read | none: stopped in the ECO |
| `runB`, 28bee35 and 13de0dc (see above) | -0.361 ns, 12 endpoints | -0.038 ns fast | passes | 0.666 ns / 4.99% | FAIL: antenna, clocks (rows to remove), rebuilt (views) |
| `runT`, ba69f95 to 8a78159 | -0.51 ns on the global-route estimate | -0.27 ns on the global-route estimate | not read | not read | none: stopped in the ECO's routing |

`make test` passed through `.ci/run` on a fresh clone of 57e69cb with an empty home folder
(6 of 6, about 10 minutes); the later commits change documents only.

## Known issues

Faults that `signoff` does not show, found on the GDS by the kit's decks. They stand until a
run of the head's flow reaches a final GDS and `scripts/gds_rules.py` passes on it.

| name | figure | state |
|---|---|---|
| `bobbinet:drc:rule/TM2.bR` | 2 markers, the north and south supply rings 3 um apart (GDS of 33e7c87, the flow of `runB`) | rings 5 um apart in the head's flow; none on `runT`'s main routing |
| antenna with the macros' metal and gates | `u_rx_buffer` `B_ADDR[5]` 250 on Metal4, `u_rx_buffer` `A_ADDR[4]` 235 on Metal3, `u_hyst_state_0` `B_ADDR[6]` 233 on Metal4, `u_hyst_weights` `A_ADDR[0]` 227 on Metal4 (GDS of 33e7c87) | a diode at every SRAM and pad pin in the head's flow; on `runT`'s main routing one gate inside `u_creep_memory` beside `A_DIN[31]` at 201 on Metal3 |
| recommended rule Pad.fR (metal exit length at the bond pads, 7 um) | 617 markers on Metal2, Metal3 and TopMetal2 at the bond pads (`runT`'s main routing) | found by the project's own check; not mended |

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
