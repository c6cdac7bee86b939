# Bobbinet-DMC

Bobbinet-DMC is a deformable-mirror compensation controller for 128 piezo actuators,
built as one chip in IHP SG13G2 at 120 MHz. It takes a frame of 128 mirror commands
over a forwarded-clock link, multiplies it by the 128x128 inverse influence matrix,
inverts the hysteresis (16 play operators per actuator) and the creep (two
first-order states per actuator) of every actuator, and streams 128 clamped drive
codes to the amplifier DACs. Configuration and coefficients load over SPI. Memory
BIST (March C- on all 14 SRAM macros) and full scan are run through an IEEE 1149.1
TAP and the test-mode pin.

![placed design](runs/placed.png)

## Targets and results

Figures name the run that made them. Bench and coverage figures come from
`signoff run` at commit c447b30 (RTL unchanged since), mutant figures from 5c565e9, placement figures from
`make place` at commit 3a407e3 (runs/placement.rst). Nothing here is signed off yet.

| target | limit | measured | source |
|---|---|---|---|
| frame period x lanes (core cycles) | 16,384 | 4,096 x 4 = 16,384 | bench run `workload` |
| latency beyond one frame (core cycles) | 250 | 59 (latency 4,155 at 4 lanes) | bench run `workload` |
| BIST start to done (core cycles) | 20,000 | 15,423 | bench run `bist` |
| synthesized cells, without buffers and ties | plan 32,000, ceiling 64,000 | 35,221 (4 lanes) | `make synth`, runs/synth_lanes.rst |
| RTL lines / branches covered | 90% / 90% | 98.2% / 95.4% | `signoff run --only coverage` |
| mutants caught, all / control | 85% / 70% | 90% / 95% | `signoff run --only mutants` |
| starting utilization | 54% | 53.9% (core 1,844.16 x 1,844.64 um, die 2,610 um) | `make place`, `scripts/check_floorplan.py` |
| placed clk_core slack, slow corner | -0.42 ns (5% of the period) | -0.163 ns | `make place`, placement parasitics, ideal clocks |
| placed slack, other clocks | 5% of each period | met (worst +1.92 ns, clk_tx) | `make place` |
| setup and hold in every mode, slow and fast, extracted | 0 ns | not run (no routed database) | |
| core clock insertion / skew | 3.5 ns / 0.6 ns | not run (no clock tree) | |
| hold buffers | under 10% of cell area | not run | |
| scan chains: 8, balanced within 1%, scan nets under 5% of wire | | not run (chains not stitched) | |
| static IR drop (functional, scan shift, MBIST) | 2% (1.6% at workload power) | not run | |
| DRC, LVS, antennas | clean | not run (no GDS) | |

## Status

The design is at its trial-netlist milestone: specification and interface
(doc/), reference model, full RTL at full size (4 lanes, all 14 macros, the 72-pad
ring), a self-checking testbench whose eight runs pass with coverage and mutants
above their bars, constraints for six modes, and our own flow through detailed
placement with placed timing inside 5% of every period.

Closed: the bench, coverage and mutant bars, the throughput, latency and BIST-time
goals in simulation, the early sign-off run (lock, sdc, constrained, exceptions) on
the placed database, the floorplan check, placed timing within 5%.

Open (each stands in signoff/pending with its reason): scan stitching and lockup
latches, the clock tree, hold repair in every mode, routing, fill, seal ring and
GDS, the full `signoff run` in every mode and corner, gate-level simulation, IR
drop, DRC and LVS, and the project's own scripts for clock insertion and skew,
hold-buffer area, chain balance, scan wirelength and IR in scan shift and MBIST.
The four-state reset check passes (0 unknown samples on every control output
after rst_n alone, with trst_n high). Three of the 30 general mutants and one of the 20 in
control logic survive; runs/bench.rst lists them and why no test at the pins sees them. The
locked limits have no entry for the sign-off mode `scan_transition`, which times
the scan-enable transitions; signoff/bobbinet.toml adds its 40 ns clocks.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; top `bobbinet` (pads), core `bobbinet_core` |
| tb/ | self-checking top-level testbench (`bobbinet_tb`) |
| model/ | bit-exact reference model in Python and the vector generator |
| tests/cases/ | vectors written by `python3 model/make_vectors.py` |
| constraints/ | SDC for each mode (func, scan_shift, scan_capture, scan_transition, mbist, jtag) and the flow's own SDC |
| flow/ | our OpenROAD and Yosys stages, run by the Makefile |
| scripts/ | the project's own checks |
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
