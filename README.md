# Grasmere-STS

Grasmere-STS is the scrambled-timestamp-sequence correlator of a secure-ranging UWB receiver,
built as an ASAP7 hard macro for 998.4 MHz. It accumulates one receive chain's STS segment
against its 4,096 pulse polarities into a 256-tap window, then runs up to 16 template-channel
cancellation passes and streams out the residual window with a first-path report. The macro is
a row of eight hardened correlator tiles (`sts_tile`) under a top level (`grasmere_sts`) with
eight buffer SRAMs, a template SRAM, the feeder, the pass control and an AXI4-Lite register block.

<img src="runs/grasmere_sts_place.png" width="520" alt="Placed grasmere_sts: tile row on the south edge, SRAM columns in the west">
<img src="runs/sts_tile_route.png" width="130" alt="Routed sts_tile, M2 to M6, with the M6 supply straps">
<img src="runs/grasmere_sts_route.png" width="520" alt="Routed grasmere_sts after the ECO rounds, M2 to M7">

The design is **not signed off**. The tile is routed and signed off: rebuilt from an empty
`build/` on this machine, repaired on its extracted wires (`make tile-eco`) and judged by a
whole `signoff` run in both modes, SIGNOFF PASS (runs/clean_rebuild.rst; the earlier machine's
run is in runs/tile_signoff.rst). The top is built on the routed tile's views, detailed-routed
with no marker, mended by three scripted ECO rounds on the routed database (runs/top_eco.rst,
runs/clean_rebuild.rst), and has its final database and GDS; its whole `signoff` run and the
project's own checks over both levels are in runs/top_signoff.rst, and every miss stands in
`signoff/pending`.

## Targets and results

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Segment rate | at most 65,536 cycles | 65,536 (`bench_segment_cycles`) | `signoff run signoff/grasmere_sts.toml --only lock,design,bench,coverage,mutants`, a4fc5c3 |
| Cancellation pass | at most 56 cycles | 46 between search starts (`bench_max_pass_cycles`, equals MAX_PASS, which every run holds to exactly 46); 53 from search start to last corrected tap | as above; tile and top latencies from the RTL unit runs |
| Bench runs | all pass | 9 of 9 | as above |
| Coverage | 90% lines and branches | top 98.8% lines, 97.8% branches; tile 99.4%, 99.1% | as above; tile `--only bench,coverage,mutants`, a4fc5c3 |
| Mutants | 85% of 30, 70% of 20 in control | top 27 of 30, 19 of 20; tile 28 of 30, 20 of 20 | as above; tile `signoff run signoff/sts_tile.toml --only mutants`, runs/tile_signoff.rst |
| Tile cells | estimate 26,000 (ceiling 52,000) | 24,811 synthesized, 26,285 placed | `make tile-synth`, tile whole run |
| Top's own cells | planned 28,000 after the first estimate of 17,000 (ceiling 34,000) | 28,071 synthesized, 30,925 after the clock tree and repair, 31,765 after the three ECO rounds | `make top-synth`, runs/top_placement.rst; rebuild, e6fad8d |
| Tile outline | 52% at the start of placement, 1:2 | 55.4% at the start of placement (52.1% before the scan flops), 54.16 x 108.27 um core | `make tile-metrics`, cb4a0b7 |
| Tile setup at SS, 5% OCV | WNS >= 0 | +4.8 ps (func), +6,184 ps (shift) | tile whole run on the rebuilt tile, 043017c |
| Tile hold | WNS >= 0 | +8.9 ps at FF | as above |
| Tile slew | at most 320 ps | 278.5 ps at SS, 274.9 ps at FF, after `make tile-eco` (345.0 ps before it) | as above |
| Tile insertion delay and skew | plan 230 ps in a tile | 227.4 ps mean at SS, 45.5 ps skew | `make tile-clock`, as above |
| Tile routing, DRC, LVS | clean | 0 markers, 0 DRC, LVS traced clean | as above |
| Tile power, IR drop | IR at most 1.0% | 5.38 mW on the workload, 0.47% drop | as above |
| SLVT share | at most 28% | tile 0.1%; top 1.2% (global route) | `make tile-metrics`; `make top-grt`, 4ff3f91 |
| Top setup at SS | WNS >= 0 | +27.8 ps on the final extracted top (+21.4 ps on the routed top before the ECO rounds); flat over both netlists -12.1 ps in `func` on the path from `scan_in[0]` into tile 0's first scan flop, which carries no data while `scan_en` is 0; estimate, SRAM views typical-only | `make top-final`, `make flat-timing`, rebuild, e6fad8d |
| Top hold at FF | WNS >= 0 | +10.7 ps on the final extracted top (-12.8 ps before the ECO rounds); flat +8.9 ps (`func`) | as above |
| Insertion and skew over both levels | at most 595 ps and 100 ps | flat: `clk` 474.3 to 544.7 ps, skew 70.4 ps at SS (57.3 ps at FF); `axi_clk` 485.6 to 490.8 ps, 5.2 ps; both clocks together 70.4 ps at SS, 62.8 ps at FF | `make flat-timing`, rebuild, e6fad8d |
| Boundary arrivals (review finding R7) | within 30 ps | 31.6 ps at SS, 26.7 ps at FF: 19 of 1,606 tile pins over at SS, 11 of them tile 0's `west_*` inputs from the top's feeder, launched at 532.4 ps and captured at 500.8 ps (36.9 ps at SS before the third ECO round, on the earlier machine's top) | `make flat-timing`, rebuild, e6fad8d |
| Top routing | no marker | 0 markers after the route (4 iterations, 74 min on 10 threads) and after each of the three ECO rounds (73, 58 and 59 min of detailed route on 7 threads) | `make top-route`, 35a316e; `make top-gds`, e6fad8d |
| Top shape | 2:1, channels at most 12 um | 618.84 x 309.42 um die, 11.934 um channels, macros R0 or MY | `make top-check`, `make tile-metrics` |
| Scan | every chain flushes, none ends on a synchronizer | tile 4 chains; top 7 chains through 26,919 flops of both levels on the final netlists, 0 wrong bits; no chain ends on a first stage | `make tile-scan`, `make top-scan`, rebuild, e6fad8d |
| Four-state reset | no control output unknown after reset | 0 unknown values in 482 cycles | `make four-state`, e6fad8d |
| Netlists against the model | bit for bit | 9 runs, 696,864 cycles, 9,288 result words, 0 differ, on the final netlists of the top and its tiles of the previous build (runs/netlist_simulation.rst) | `make netlist-sim` at 882c3be on the e6fad8d top |

Figures of the top that rest on SRAM paths use the SRAMs' typical-only timing views and are
estimates. Each miss stands in `signoff/pending` with its figure.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog: `sts_pkg.sv`, `tile/`, `top/`, and `lib/` with the wrappers for the clock gate, reset synchronizer and SRAMs |
| `tb/` | the top-level testbench and simulation models of the kit's SRAMs and clock gate |
| `model/` | the bit-exact Python model, its unit tests and the vector generator |
| `tests/` | `make_cases.py` and the cases it defines in `tests/cases/`, with the model's vectors, and the four-state bench |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | ORFS synthesis settings and the project's own OpenROAD stages, by level, and the make rules of the own checks |
| `scripts/` | CI, `make signoff`, the floorplan, scan, clock-tree, flat-timing, tile-metrics, four-state and netlist simulation checks |
| `signoff/` | the specification's locked limits, the sign-off configuration of each level, and the pending list |
| `doc/` | the specification, the interface, the design review table and the integration notes |
| `runs/` | the table of runs, a record of each run that decided something, pictures, and the recorded sign-off figures |

## Building and testing

You need the machine's tools: the `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, Yosys, Verilator, Icarus Verilog,
KLayout and Python 3. `build/` holds every output and starts empty.

The test command is `make ci`. It runs the lock comparison, the model's unit tests, a check that
the committed vectors equal the generator's output, the four-state simulation, `signoff run
--only lock,design,bench,coverage,mutants` on the top and `--only lock,design,bench` on the tile,
the top's synthesis with an early constraint run on its netlist, the tile's flow through
placement with its gate checks and the floorplan check, an early constraint run on the placed
tile, and the floorplan check on a bad target file, which must fail. The flow steps run beside
the function checks, and `CI_JOBS` (8 unless set) is the thread count of both together: a
quarter, at least one, goes to the flow and the rest to the function checks. Run CI in a clean
clone, because the flow stages carry CI's thread count in their stamps and the top's synthesis
reads views of the placed tile (runs/ci.rst gives the step times).

`make signoff` rebuilds both levels to GDS and the hand-off views, runs `signoff` whole on the
tile and then on the top, and runs the project's own checks on the final databases: the
floorplan checks, the tile metrics, the scan flush of both levels, the testbench on the final
netlists, the four-state simulation, the tile's clock-tree report and flat timing over both
levels. The tile's sign-off and checks run beside the top's build, and the top's checks beside
its sign-off. It prints each step's result and ends with the count of passed and failed steps.
Detailed routing of the tile takes 90 to 120 minutes on ten threads, and the tile's whole build
about 2.4 hours.

| Command | Result |
| --- | --- |
| `python3 model/gen_cases.py` | writes the vectors in `tests/cases/` from `tests/cases/cases.json` |
| `make tile-place`, `make top-place` | each level through placement, one content-hashed stage at a time |
| `make tile-views`, `make top-gds` | the tile through routing, its repair on the extracted wires (`make tile-eco`), GDS and its hand-off views, and its pins' boundary clock windows (`make tile-boundary`); the top through routing, the three ECO rounds (`make top-eco`, `make top-eco-fix`, `make top-eco-boundary`), fill and GDS on them |
| `make tile-check`, `make top-check` | floorplan and scan rules on a level's database |
| `make tile-scan`, `make top-scan` | scan flush through every chain of a level's final netlist |
| `make tile-clock` | insertion delay and skew from the tile's clock pin to every flop, at SS and FF |
| `make tile-metrics` | starting utilization, SLVT share, register file area and port slack, channels and shapes |
| `make flat-timing` | flat timing of both levels in `sta`, both modes at SS and FF, with the R7 boundary report |
| `make four-state` | Icarus run of the top in which no control output may be unknown after reset |
| `make netlist-sim` | the testbench's nine runs on the final netlists of the top and its eight tiles in Verilator, every result word compared with the model's vectors |
| `make views`, `make views-compare` | the hand-off views of both levels in `build/views/`, with a stand-alone SDC of each mode at SS, TT and FF (runs/handoff_views.rst); each Liberty model timed against its own layout, port by port |

A stage is rebuilt when the content of its inputs changes, not their dates. The top is built on
the routed tile's own views (`make tile-views`); CI builds it on views written from the placed
tile.

## Taps per tile

`TILE_TAPS` is 32. At 24 taps the tile synthesized to 16,857 generic cells, against 24,892 at 32
with the same script, so 32 is the supported value nearest the 26,000-cell estimate.

## Surviving mutants

Every mutant that survives is listed here with the reason it was not caught. None was proved
equivalent by `signoff`; the arguments below were made by reading the RTL.

| Mutant | Why no pin shows it |
| --- | --- |
| `feeder.sv:158`, `group_start` stuck at 1 in the polarity field | A tile reads the polarity only when its lane latches a group start with `take`, two cycles a hop after the feeder's own group start. Blocks are 4,096 samples long and every replay starts with `west_first`, so the phases cannot drift, and tile 7's east polarity drives nothing. |
| `tile_correct.sv:99`, `load_valid` stuck at 1 for tile 4's entry 27 (lag 8) | The entry then loads whenever the registered lag is 8, which the autocorrelator drives only inside a table load, where the valid is high anyway. A core reset that cuts a load at lag 8 leaves a stray value, but every segment loads all 32 lags before its first pass. |
| `sts_tile.sv:87`, tile 4's `tile_position[2]` stuck at 1 | The strap of tile 4 is 4, so bit 2 is 1 from the first clock edge. Before that edge the position feeds only logic whose valid flops start at 0. |
| `input_stage.sv:178`, `replay_pointer` inverted in `replay_restart` (control) | The result differs only when, at a drop, exactly one side is busy and it is not the one the replay pointer names. The replay pointer always names the oldest busy side, or the fill side when none is busy, so that state cannot be reached. The proof needs that invariant, which the sign-off's one-minute proof did not find. |

The tile's own draw (its bench is the top's workload and ties runs seen through `u_tile_0`)
leaves two survivors, both in the service sequencer's search start:

| Mutant | Why no pin shows it |
| --- | --- |
| `tile_service.sv:110`, `search_start` inverted in the choice of the first residue | The residue is used at the start cycle only if a search read issues then while corrections are pending. The top sends SEARCH the cycle after CORRECT, while the correction lane still holds the service port, so nothing issues at the start and the two residues are equal afterwards. A side-by-side run of a mutated and an unmutated tile differed only for a SEARCH 5 or 6 cycles after a CORRECT, which the top never sends. |
| `tile_service.sv:133`, `search_start` stuck at 1 in the update of `skip_residue` | The register then follows the correction residue one cycle late. The two differ only when a CORRECT arrives during a SEARCH, which the interface forbids and the top never does. |

## What is open

Every measured miss below also stands in `signoff/pending` with its figure. The planned fixes of
the misses found in the built design are rows B1 to B5 of Grasmere-STS design review.

- The top's whole `signoff` run on the final database (runs/top_signoff.rst) ended SIGNOFF FAIL
  with 28 checks passed, among them setup and hold in both modes at every corner, DRC, LVS,
  routing, the grid, IR drop and the function checks, and electrical failed: `scan_out[5]` and
  `scan_out[6]` are the nets of their chains' last flops, which also drive logic, with no port
  buffer of their own.
- `make signoff` has not yet run from a clean checkout to its end. From an empty `build/` the
  tile was built, repaired on its extracted wires and signed off, and its own checks passed; the
  top's ECO rounds, final stage and GDS ran on the top built on the tile's views from before the
  repair (same abstract, Liberty arcs a few tenths of a picosecond apart), with make pointed at a
  copy of those views. A `make signoff` with the defaults builds the top again from synthesis
  on the repaired views (runs/clean_rebuild.rst).
- Boundary arrivals (review finding R7) are 31.6 ps apart at SS against 30 ps: the feeder's flops
  launch into tile 0 about 31 ps after tile 0's capturing flops, which a delay at the top's
  registers cannot mend, and station registers of tiles 5 and 6 come up to 1.4 ps past the limit
  on extracted wires after the third ECO round placed them inside its 4 ps margin.
- Flat setup in `func` at SS misses by 12.1 ps on the path from `scan_in[0]` into tile 0's first
  scan flop, which carries no data while `scan_en` is 0 and meets shift mode by 424.4 ps.
- The tile's cells take 55.4% of its core at the start of placement against 52%, because the
  core was sized before the scan flops replaced the plain flops.

Noticed and left as they are:

- The flow reports SS and FF only; sign-off's TT corner found the clock-slew miss that the
  second ECO round mended.
- A repair buffer pair (`wire7289`, `wire7288`) has hung without a load on a `clk` branch since
  the clock-tree stage, where a late leaf was moved onto an on-time net.
- The tile's stage scripts for global route, detailed route and the final stage are repeated in
  the top's flow, and the four ECO scripts (three at the top, one in the tile) open their sessions
  and end with the same repair and route steps; they move to shared files
  with the next change of each level's flow, so that the current stamps stay valid. The tile's
  `route.tcl` runs `check_antennas` once more after its last repair round, where the check in
  the loop's condition already gives the result; the top's no longer does, which saves about
  14 minutes of its route stage.

## RTL freeze

The RTL is frozen at a8d405c, the last commit that changed `rtl/`. The first full pass called
for no RTL change: the tile closed in place and route, and the top's open timing is a matter of
placement and clock-tree work. After the freeze an RTL change needs a reason from a report, a
review or a failing test.
