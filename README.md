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

Figures name the run that made them. Bench, coverage and mutant figures come from
`signoff run --only lock,design,bench,coverage,mutants,goals` on commit 173c0d6.
Layout figures are marked with their stage; see runs/ for each run. Nothing here is
signed off yet.

Layout figures come from the first full pass: the flow at commit 4dcae83 built
the database (in `build/pass2`, the same stages as `make signoff`), and
`signoff run signoff/bobbinet.toml` judged it in three runs on that one database
(runs/signoff.rst).

| target | limit | measured | source |
|---|---|---|---|
| frame period x lanes (core cycles) | 16,384 | 4,096 x 4 = 16,384 | bench run `workload` |
| latency beyond one frame (core cycles) | 250 | 59 (latency 4,155 at 4 lanes) | bench run `workload` |
| BIST start to done (core cycles) | 20,000 | 15,423 | bench run `bist` |
| synthesized cells, without buffers and ties | plan 32,000, ceiling 48,000 | 33,868 (4 lanes) | `make synth` at 173c0d6 |
| RTL lines / branches covered | 90% / 90% | 98.2% / 95.4% | sign-off `coverage` |
| mutants caught, all / control | 85% / 70% | passed (3 general survivors, runs/bench.rst) | sign-off `mutants` |
| bench on the synthesized and final netlists | pass | pass, 8 runs from 4 starts each | sign-off `gatesim` |
| starting utilization | 54% | 54.3% | `scripts/check_floorplan.py` on the placed database |
| global route overflow | 0 | 0 | `make route`, runs/routing.rst |
| router markers after detailed routing | 0 | 0 | `make route` |
| setup, every mode and corner, extracted | 0 ns | -1.50 ns (func, slow), 218 endpoints | sign-off `slack` |
| hold, every mode and corner, extracted | 0 ns | -0.98 ns slow, -0.43 ns fast, about 100 endpoints per mode | sign-off `slack` |
| core clock insertion / skew (slow corner) | 3.5 ns / 0.6 ns | 4.04 ns / 2.03 ns | `scripts/clock_tree_check.tcl` |
| hold buffers | under 10% of cell area | 2.23% | `scripts/hold_buffer_area.py` |
| scan chains | 8, within 1% | 8 of 573 and 574 flops (0.17%), 5 lockup latches | `scripts/check_chains.py` |
| scan shift through every chain, final netlist | pass | pass | `scripts/scan_shift_sim.sh` |
| scan nets | under 5% of signal wire | 6.41% (routed) | `scripts/check_chains.py` |
| functional power (workload) | | 34.9 mW (typical) | sign-off `power` |
| static IR drop, workload / scan shift / MBIST | 1.6% / 2% / 2% | 0.19% / 1.22% / 2.00% (VDD) | sign-off `ir`, `scripts/ir_modes.tcl` |
| antennas | none | 33 clock nets | sign-off `antenna` |
| LVS | clean | pass (macros and pad cells as black boxes) | sign-off `lvs` |
| DRC (kit deck, density and fill) | clean | 8 `Slt.c.TM2` markers (TopMetal2 supply links wider than 30 um without slits); density and every other rule clean | sign-off `drc` |

## Status

The design has had its first full pass: scan chains, clock tree, hold repair in
every mode, routing, fill, seal ring and GDS, and a full sign-off run in every mode
at the slow, typical and fast corners. It is not signed off.

Closed: the bench, coverage, mutants and goals; the bench on the synthesized and
the final netlist; equivalence, RTL match, structure and crossings of the final
netlist; placement, macros and the power grid; routing with no overflow and no
router marker; LVS; power and IR drop at the workload's power; parasitics and corners;
the SDC, constraint and exception checks; the own checks for the four-state reset,
the shift simulation, chain count and balance, hold-buffer area, IR in scan shift
and the starting utilization. `make test` passed on a fresh clone at commit dcf72fa.

Open (each stands in signoff/pending with its figure): setup (-1.50 ns, a BIST
compare register that synthesis shares across two collars) and hold (up to
-0.98 ns, lane 0's gated clock arriving late) in every mode; clock slew and port
skew behind the lane clock gates; SRAM pin slew and capacitance and two clock roots
with a fanout of 16; 33 clock nets over the antenna ratio; the bond-pad ports on
TopMetal2 against the Metal5 routing limit; the clock insertion delay and skew, IR
in MBIST (2.00% against 2%) and the scan wirelength share among the own checks;
and 8 DRC markers on TopMetal2 supply links that need slits. No ECO round has run on the routed database yet.

The locked limits have no entry for the sign-off mode `scan_transition`, which
times the scan-enable transitions; signoff/bobbinet.toml adds its 40 ns clocks.
The routing limit names Metal5 as the top signal layer, which the bond-pad ports
of a padded chip cannot meet; that item is listed in signoff/pending.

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
lock,design,bench,mutants,goals`, the flow through global placement with its checks
(unconstrained endpoints, unmatched constraints, macro legality, unconnected
supplies), `signoff run --early` on the placed database, and the floorplan check
(`scripts/check_floorplan.py`). `make place` builds the design through detailed
placement and writes the placed timing report. Stages rerun when the content of
their inputs changes. `build/` may be a link to a cache folder.
