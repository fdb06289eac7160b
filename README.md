# Grasmere-STS

Grasmere-STS is the scrambled-timestamp-sequence correlator of a secure-ranging UWB receiver,
built as an ASAP7 hard macro for 998.4 MHz. It accumulates one receive chain's STS segment
against its 4,096 pulse polarities into a 256-tap window, then runs up to 16 template-channel
cancellation passes and streams out the residual window with a first-path report. The macro is
a row of eight hardened correlator tiles (`sts_tile`) under a top level (`grasmere_sts`) with
eight buffer SRAMs, a template SRAM, the feeder, the pass control and an AXI4-Lite register block.

<img src="runs/grasmere_sts_place.png" width="520" alt="Placed grasmere_sts: tile row on the south edge, SRAM columns in the west">
<img src="runs/sts_tile_place.png" width="130" alt="Placed sts_tile: register file in the middle, correction lane along the west edge">

The design is **not signed off**. Both levels are placed at full size with the mission's clock;
the tile has its clock tree and global route, and its detailed routing is the next step. The
table below gives every figure that has been measured, with the run that gave it.

## Targets and results

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Segment rate | at most 65,536 cycles | 65,536 (`bench_segment_cycles`) | `signoff run signoff/grasmere_sts.toml --only bench`, bd2e829 |
| Cancellation pass | at most 56 cycles | 46 between search starts (`bench_max_pass_cycles`, equals MAX_PASS); 53 from search start to last corrected tap | bench at bd2e829; tile and top latencies from the RTL unit runs |
| Bench runs | all pass | 9 of 9 | as above |
| Coverage | 90% lines and branches | 98.6% lines, 97.6% branches | `--only bench,mutants,coverage`, 77f68a5 |
| Mutants | 85% of 30, 70% of 20 in control | 27 of 30, 19 of 20 | `--only bench,mutants`, a8d405c |
| Tile cells | estimate 26,000 (ceiling 52,000) | 24,811 synthesized | `make tile-synth`, 279d91e |
| Top's own cells | estimate 17,000 (ceiling 34,000) | 28,071 synthesized | `make top-synth`, runs/top_placement.rst |
| Tile outline | 52% start, 1:2 | 52.1%, 54.2 x 108.3 um core | `make tile-place`, 279d91e |
| Tile setup at SS, 5% OCV | WNS >= 0 | +25.2 ps placed, +9.9 ps at global route | `make tile-place` 279d91e, `make tile-grt` b219b65 |
| Tile hold at FF | WNS >= 0 | +11.6 ps at global route | `make tile-grt`, b219b65 |
| Tile insertion delay and skew | plan 230 ps in a tile, 100 ps skew | 234 ps mean at SS, 30 ps skew (placement parasitics) | `make tile-cts`, b219b65 |
| SLVT share | at most 28% | 0.2% (tile, global route) | `make tile-grt`, b219b65 |
| Top setup at SS | WNS >= 0 | +22.7 ps placed (estimate: tile views from the unrouted tile, typical-only SRAM views) | `make top-place`, runs/top_placement.rst |
| Top shape | 2:1, channels at most 12 um | 618.84 x 309.42 um die, 11.934 um channels, macros R0 or MY | `make top-place`, `make top-check` |
| Routing, DRC, LVS, IR drop, power | per the limits | not run yet | |
| Flat timing, boundary arrivals (30 ps) | per the specification | not run yet | |

Figures of the top that rest on SRAM paths use the SRAMs' typical-only timing views and are
estimates.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog: `sts_pkg.sv`, `tile/`, `top/`, and `lib/` with the wrappers for the clock gate, reset synchronizer and SRAMs |
| `tb/` | the top-level testbench and simulation models of the kit's SRAMs and clock gate |
| `model/` | the bit-exact Python model, its unit tests and the vector generator |
| `tests/` | `make_cases.py` and the cases it defines in `tests/cases/`, with the model's vectors |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | ORFS synthesis settings and the project's own OpenROAD stages, by level |
| `scripts/` | CI, the floorplan and scan check, the scan flush and the clock-tree report |
| `signoff/` | the specification's locked limits and the sign-off configuration of each level |
| `doc/` | the specification, the interface, the design review table and the integration notes |
| `runs/` | the table of runs, a record of each run that decided something, and pictures |

## Building and testing

You need the machine's tools: the `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, Yosys, Verilator, Icarus Verilog,
KLayout and Python 3. `build/` holds every output and starts empty.

The test command is `make ci`. It runs the lock comparison, the model's unit tests, a check that
the committed vectors equal the generator's output, `signoff run --only lock,design,bench,mutants`
on the top and `--only lock,design,bench` on the tile, the top's synthesis with an early
constraint run on its netlist, the tile's flow through placement with its gate checks and the
floorplan check, an early constraint run on the placed tile, and the floorplan check on a bad
target file, which must fail.

| Command | Result |
| --- | --- |
| `python3 model/gen_cases.py` | writes the vectors in `tests/cases/` from `tests/cases/cases.json` |
| `make tile-place`, `make top-place` | each level through placement, one content-hashed stage at a time |
| `make tile-cts tile-grt tile-route tile-final tile-gds tile-views` | the tile's later stages |
| `make tile-check` | floorplan and scan rules on the placed tile |
| `make tile-scan`, `make tile-clock` | scan flush through the four chains, insertion delay and skew |

A stage is rebuilt when the content of its inputs changes, not their dates.

## Taps per tile

`TILE_TAPS` is 32. At 24 taps the tile synthesized to 16,857 generic cells, against 24,892 at 32
with the same script, so 32 is the supported value nearest the 26,000-cell estimate.

## What is open

- The tile's detailed routing, GDS, hand-off views and a whole `signoff` run; then the top's
  clock tree, routing and sign-off. No `signoff/pending` list exists yet, because no whole run has
  been made.
- The top's IR-drop analysis with each tile's own power applied at its M6 pins (specification,
  Power).
- The four-state simulation after reset and flat timing across both levels with the boundary
  report of review finding R7.
- RTL freeze has not been declared.
- Three mutants in the draw of 30 survive, and each was argued to be unobservable at the pins,
  not proved: the feeder's group-start enable on the polarity field, one autocorrelation-table
  load enable, and tile 4's position bit 2. One control-logic survivor (the replay pointer inside
  the replay-restart rule) is argued the same way.
- Bench weaknesses: the exact edge of `irq` falling is checked in one run only, `tpl_ready` low is
  checked at one offer time during the passes, and short or wrapping template loads are not tested.
- The top's own cell count is 65% over its estimate (runs/first_synthesis.rst), and its placement puts
  the polarity store and the result stream away from the places the specification's floorplan gives
  them (runs/top_placement.rst).
