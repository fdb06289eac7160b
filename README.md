# Grasmere-STS

Grasmere-STS is the scrambled-timestamp-sequence correlator of a secure-ranging UWB receiver,
built as an ASAP7 hard macro for 998.4 MHz. It accumulates one receive chain's STS segment
against its 4,096 pulse polarities into a 256-tap window, then runs up to 16 template-channel
cancellation passes and streams out the residual window with a first-path report. The macro is
a row of eight hardened correlator tiles (`sts_tile`) under a top level (`grasmere_sts`) with
eight buffer SRAMs, a template SRAM, the feeder, the pass control and an AXI4-Lite register block.

<img src="runs/grasmere_sts_route.png" width="480" alt="Routed grasmere_sts, M2 to M7: the tile row on the south edge, the SRAM columns in the west">

The design is **not signed off** at its current RTL. Commit bf70a80 repaired two faults in
the top's RTL, which three new testbench runs show (runs/rtl_repair.rst): the polarity port could
correlate a segment with an earlier dropped segment's polarities, and a template load shorter
than 256 taps counted as complete after a core reset. The tile's RTL did not change. The last
layout signed off at both levels is that of 67cf613, built from the RTL before the repair, so
its figures in this file do not stand for the current RTL. Where they are quoted below, the row
names that run.

`make signoff` on the repaired RTL began at 270f3ec on a replaced machine whose build folder
had been empty two hours before, when the tile was built from the same tile inputs. The
clock-report scripts of 5f2c918 were in place before its clock-tree step ran. Its tile part
ended in that run:

- `sts_tile`: `SIGNOFF PASS sts_tile: 28 passed`, with setup +11.8 ps at SS, hold +7.2 ps at FF,
  5.244 mW, 6,739.6 um2 of die and 0.23% IR drop, the figures of every earlier tile build. Its
  floorplan check, scan flush, four-state simulation, pass timing and clock-tree report passed.
- `grasmere_sts`: the layout had passed its repair round (+5.3 ps setup at SS, +5.1 ps hold at
  FF, 0 router markers) and was in its final stage when this file was last changed, so the top's
  whole run, its flat timing, scan flush and netlist simulation on the repaired RTL have not run
  (runs/closure.rst, "`make signoff` at 270f3ec, on the repaired RTL").

Two items are open in `signoff/pending`:

- `grasmere_sts:goals:bench_max_pass_cycles` (`tool:`). The locked goal takes a testbench
  figure, but a pass ends on a register-file write inside the tiles that no pin shows, and the
  sign-off bench may not reach inside the design. `make pass-timing` stands in: it runs every
  testbench run on the RTL in a wrapper that probes the tiles and times each pass from its
  SEARCH to its last corrected tap written. The longest of the 469 passes of the twelve runs
  takes 54 cycles against 56. With this row the top's whole run can end `SIGNOFF OPEN` at best.
- `flat_insertion`. Insertion delay and skew are now judged at each register's late clock
  arrival with the SDC's 5% derate, as the requirements state the targets (`make tile-clock`,
  `make flat-timing`). The latest register of the 67cf613 layout arrived at 577.0 ps midway
  between its early and late arrivals. On the tile the late, derated arrival lies 7.9% over
  that midpoint, so the top's latest register is expected near 620 ps against 595 ps
  (an estimate; the flat run on the repaired layout gives the figure). The cause is the depth of
  the top's clock tree: the tiles are clocked late enough that their boundary registers meet the
  top's own registers, whose tree already takes most of the budget, and the tile's own tree
  (up to 251.8 ps late at SS) comes on top of it.

## Targets and results

Each row names the run that gave its figures: `make signoff` at 270f3ec on the repaired RTL
(the tile and the RTL checks), `make signoff` at 40fcdaa (both whole runs and the project's
checks, runs/closure.rst), whose figures the clean rebuild at 67cf613 repeated line for line,
the f2e1f5e run from an empty build folder, or the release run at 1191e03. The top's layout
figures all come from the RTL before the repair at bf70a80. Paths and power through the SRAMs
use their typical-only views and are estimates. Release 1.0 is 1191e03 (runs/closure.rst,
"Clean rebuild at 1191e03"), whose top was not signed off.

| Target (requirements) | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core and AXI clocks | 998.4 MHz, 499.2 MHz synchronous | both levels timed at 1,001.6 ps and 2,003.2 ps | SDCs in `constraints/`, both whole runs |
| Modes | functional, scan shift at 100 MHz | `func` and `shift` at SS, TT and FF in both whole runs | as above |
| Uncertainty | 30 ps setup, 8 ps hold | in every SDC | as above |
| Port budgets | samples 400 ps, polarities 500, template 450, outputs 450, AXI 1,000 | held by the top's SDC; top setup +15.2 ps, hold +7.2 ps with them; port register skew 46.3 ps at SS against 50.1 | top whole run, 40fcdaa |
| Tile setup at SS, 5% OCV | WNS >= 0 | +11.8 ps (`func`) | tile whole runs, 1191e03, f2e1f5e, 40fcdaa and 270f3ec |
| Tile hold at FF | WNS >= 0 | +7.2 ps (both modes) | as above |
| Top setup at SS | WNS >= 0 | +15.2 ps (`func`), +415.0 ps (`shift`) on the top alone; flat over both netlists +15.2 ps (estimate: SRAM views) | top whole run, `make flat-timing`, 40fcdaa |
| Top hold at FF | WNS >= 0 | +7.2 ps on the top alone (both modes); flat +7.9 ps | top whole run, `make flat-timing`, 40fcdaa |
| Insertion and skew, pin to flop, at the late arrival with 5% OCV | at most 595 ps and 100 ps | tile 207.0 to 251.8 ps late at SS, 44.8 ps skew (the tile's share of the 595 ps is 295); flat over both levels not yet run at the late arrival: 577.0 ps and 91.1 ps skew midway between early and late arrival on the 40fcdaa layout, about 620 ps late (estimate, listed in `signoff/pending`); clock slew at TT 43.1 ps against 60 | `make tile-clock`, 270f3ec; `make flat-timing` (`func` at SS) and top whole run, 40fcdaa |
| Boundary paths (review finding R7) | launch and capture within 30 ps | 24.4 ps at SS and 19.9 ps at FF, both modes, on every tile pin with register paths (34.0 ps at SS on the f2e1f5e build) | `make flat-timing`, 40fcdaa |
| Tile outline | 52% at the start of placement, 1:2, M1 to M6 | 52.0%, core 55.89 x 111.78 um, die 58.05 x 116.10 um (goal 6,600 to 6,880 um2: 6,739.6), routed to M6 | `make tile-check`, tile whole run, 1191e03 |
| Top outline | 2:1, AXI and scan north, channels at most 12 um, M1 to M7, M8 and M9 for power | 632.34 x 316.17 um (199,927 um2, goal at most 204,000), 11.934 um channels, pins by edge as specified | `make top-check`, top whole run, 40fcdaa |
| SLVT share | at most 28% | tile 0.4%, top 1.3% | stage reports, f2e1f5e and 40fcdaa |
| Static IR drop | 3% per rail over both levels | tile 0.23% VDD, 0.21% VSS (1191e03); top 0.66% VDD, 0.67% VSS (SRAM power as specified: estimate) | both whole runs, 1191e03 and 40fcdaa |
| Register file | cell area and worst port slack reported | 1,925.0 um2 of the tile (57.0% of its cells); worst port slack 41.8 ps (service read port) at SS | `make tile-metrics`, 1191e03 |
| West-to-east hop | exactly two cycles | not checked at the tile's pins on its own; every bench run matches the model, whose tap alignment rests on the two cycles | `make ci` |
| Cancellation pass | at most 56 cycles | 54 from the SEARCH to the last corrected tap written, the longest of 469 passes in twelve runs; 46 between SEARCH commands (MAX_PASS, held exactly) | `make pass-timing` on the RTL, 270f3ec (the goal `bench_max_pass_cycles` stands in `signoff/pending`); `pass_pair` in `make ci` |
| Segment rate | 65,536 cycles a segment | 65,536 (`bench_segment_cycles`) | `make ci`, both whole runs |
| Size | about 225,000 cells and nine SRAMs as placed | 8 x 24,811 + 28,071 = 226,559 synthesized; 9 SRAMs | `make tile-synth`, `make top-synth` |
| Netlists against the model | bit for bit | 9 runs, 696,864 cycles, 9,288 result words, 0 differ, before the repair; the twelve runs have not yet run on netlists of the repaired RTL | `make netlist-sim` on the 1191e03, f2e1f5e and 40fcdaa netlists |
| Sign-off | both levels | tile SIGNOFF PASS, 28 checks (1191e03, f2e1f5e, 40fcdaa, 67cf613 and 270f3ec), and PASS with `--release` (1191e03); top SIGNOFF PASS, 30 checks, before the repair (40fcdaa and 67cf613); the top of the repaired RTL not yet judged | both whole runs in `make signoff`; `--release` runs at 1191e03 |

## What is closed and what is open

Closed in this pass:

- The polarity match and template completeness (bf70a80, runs/rtl_repair.rst). Every segment
  started owns one polarity group, matched in start order, so a dropped segment's polarities
  never enter another's sums, and only a load of 256 taps or more completes the template after
  a reset. The interface says what the polarity source must send for a dropped segment and how
  far it may lag.
- The pass length of requirement 3 is measured where it ends, at the tiles' register files
  (`make pass-timing`), rather than as the spacing of SEARCH commands.
- Insertion delay and skew are judged at each register's late arrival with the 5% derate, at
  both levels, and flat timing reports the worst slack of the `clk` and `axi_clk` crossing paths
  at SS and FF.
- The tile's outline: its core is sized from the cell area after the scan swap, so placement
  starts at 52.0% (it started at 55.4%), and its die meets the outline goal.
- The tile's slew: global route repairs slew and capacitance with a 10% margin, so the tile's
  ECO on its extracted wires found nothing to do.
- The top's scan ports: each `scan_out` and `scan_in` has a buffer of its own, which the top's
  whole run confirms (`electrical` passes `port_buffers`), and each tile chain starts with a
  top head flop, which took the port's delay off the path into tile 0's hold buffers.
  `scan_en` is timed in both top modes and buffered by placement's repair.
- The top's clock tree carries the work of the first pass's three ECO rounds (runs/closure.rst),
  so one ECO round is left.
- The stage scripts that both levels repeated are shared in `flow/common`.
- `make signoff` has run from an empty build folder to its end three times: at 1191e03
  (release 1.0), with the figures of the dfb3f07 build stage by stage, at f2e1f5e on a
  replaced machine, with the figures of the e577378 build, and at 67cf613 on another replaced
  machine, with the figures of the 40fcdaa run, which had resumed on the f2e1f5e folder's
  content stamps; the last ended with both levels signed off.
- The hand-off views (`make views`) and the netlist simulation (`make netlist-sim`) exist.
- Boundary arrivals, review finding R7: far leaves move up whole in the ECO round, and the
  repair round delays early tile-path registers on its routed wires; flat timing reads 24.4 ps
  at SS and 19.9 ps at FF against 30 (34.0 ps at SS before). The attempts at R7 are recorded in
  runs/closure.rst.
- Slew on routed wires: the repair round repairs slew and capacitance with a 10% margin, after
  the top's run at 833b99f failed `electrical` on six feeder `scan_en` pins at 321.1 ps.

Open:

- The top's layout, whole run and own checks on the repaired RTL (bf70a80), and the integration
  notes' figures of that build. The integration notes still give the figures of the dfb3f07 and
  1191e03 builds.
- The two rows of `signoff/pending` above: the pass-length goal, which the sign-off bench cannot
  measure (`tool:`), and insertion delay at the late arrival with 5% OCV, expected over 595 ps.
- No run offers a segment's first polarity on the edge of its own `smp_start` while the group of
  the segment that this start drops is still live, so one branch of the input stage is not
  reached (runs/rtl_repair.rst).

Closed after the release:

- `scan_en` in flat timing (-2.7 ps at SS on the release) is bounded by one `axi_clk` period in
  `func`; flat setup on the e577378 build is +7.2 ps.
- Clock slew at TT (121.4 ps against 60 at 9 pins in the release's whole run) passes since the
  b6bfa01 build: 43.1 ps at most in the e577378 whole run.
- Flat clock skew (105.1 ps on the d8bd300 build) is 90.8 ps at SS on the e577378 build.
- The open net that the repair round left at b6bfa01 is routed again by the round since
  e577378, and the round stops on any net left without wires.

Noticed and left as they are:

- The ECO round's estimate on changed clock nets without wires read station 6's
  `core_srch_valid` 29.3 ps early; on the routed wires the repair round found it inside its
  window. Its late moves are whole buffer stages, about 45 ps at SS, coarser than the 48 ps
  windows.
- The flow's stage reports list slew violators (`*_electrical.rpt`), but no stage stops on
  them; the whole run's `electrical` check is the first to fail on them.
- The ECO round moves late boundary registers one level up their trees and judges them before
  their new wires exist; in the trial it left two far registers about 50 ps later than it
  reckoned. In the release build it reported all 1,074 inside their windows after its repairs.
- The tile keeps its own copy of the scan output buffering, which the top now takes from
  `flow/common/scan_ports.tcl`, so that the tile's stage inputs stay as they were built.
- A trial of one small tree for each tile, unit and direction (launching into the tile or
  capturing from it) on the first pass's placement left the feeder and station-0 registers
  inside their windows, but the `core_srch_valid` registers of stations 6 and 7 sit far from
  their stations, and a move up their tree does not bring them in before routing. It is not in
  the flow, because it would start the rebuild again from its clock tree.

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
the committed vectors equal the generator's output, the four-state simulation, the pass timing
on the RTL (`make pass-timing`), `signoff run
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
netlists, the four-state simulation, the pass timing on the RTL, the tile's clock-tree report and
flat timing over both levels. The tile's sign-off and checks run beside the top's build, and the top's checks beside
its sign-off. It prints each step's result and ends with the count of passed and failed steps.
From an empty build folder at 67cf613 the tile's build took 54 minutes (detailed route 41),
the top's 110 minutes, the top's whole `signoff` run 94 minutes and all of `make signoff`
4 hours 18 minutes. On the machine of the 270f3ec run the tile's build took 129 minutes
(detailed route 105, beside four testbench jobs) and its whole run 28 minutes.

| Command | Result |
| --- | --- |
| `python3 model/gen_cases.py` | writes the vectors in `tests/cases/` from `tests/cases/cases.json` |
| `make tile-place`, `make top-place` | each level through placement, one content-hashed stage at a time |
| `make tile-views`, `make top-gds` | the tile through routing, its check on the extracted wires (`make tile-eco`), GDS and its hand-off views, and its pins' boundary clock windows (`make tile-boundary`); the top through routing, its ECO round on the extracted wires (`make top-eco`), a repair round on the ECO round's own extracted wires (`make top-repair`), fill and GDS |
| `make tile-check`, `make top-check` | floorplan and scan rules on a level's database |
| `make tile-scan`, `make top-scan` | scan flush through every chain of a level's final netlist |
| `make tile-clock` | insertion delay and skew from the tile's clock pin to every flop at its late arrival with the 5% derate, at SS and FF |
| `make tile-metrics` | starting utilization, SLVT share, register file area and port slack, channels and shapes |
| `make flat-timing` | flat timing of both levels in `sta`, both modes at SS and FF, with the R7 boundary report, insertion and skew at the late arrival, and the worst slack of the `clk` and `axi_clk` crossing paths |
| `make four-state` | Icarus run of the top in which no control output may be unknown after reset |
| `make pass-timing` | every testbench run on the RTL in a wrapper that probes the tiles, each cancellation pass timed from its SEARCH to its last corrected tap written, against 56 cycles |
| `make netlist-sim` | the testbench's twelve runs on the final netlists of the top and its eight tiles in Verilator, every result word compared with the model's vectors |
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
| `input_stage.sv:195`, `replay_pointer` inverted in `replay_restart` (control) | The result differs only when, at a drop, exactly one side is busy and it is not the one the replay pointer names. The replay pointer always names the oldest busy side, or the fill side when none is busy, so that state cannot be reached. The proof needs that invariant, which the sign-off's one-minute proof did not find. |

The tile's own draw (its bench is the top's workload and ties runs seen through `u_tile_0`)
leaves two survivors, both in the service sequencer's search start:

| Mutant | Why no pin shows it |
| --- | --- |
| `tile_service.sv:110`, `search_start` inverted in the choice of the first residue | The residue is used at the start cycle only if a search read issues then while corrections are pending. The top sends SEARCH the cycle after CORRECT, while the correction lane still holds the service port, so nothing issues at the start and the two residues are equal afterwards. A side-by-side run of a mutated and an unmutated tile differed only for a SEARCH 5 or 6 cycles after a CORRECT, which the top never sends. |
| `tile_service.sv:133`, `search_start` stuck at 1 in the update of `skip_residue` | The register then follows the correction residue one cycle late. The two differ only when a CORRECT arrives during a SEARCH, which the interface forbids and the top never does. |

## RTL freeze

The RTL was frozen at a8d405c. The first full pass called for no RTL change: the tile closed in
place and route, and the top's open timing was a matter of placement and clock-tree work. After
the freeze an RTL change needs a reason from a report, a review or a failing test. The one such
change is bf70a80, the repair of the polarity match and of template completeness, for which the
runs `realign_stall`, `realign_late` and `template_reset` fail on the earlier RTL
(runs/rtl_repair.rst). It is the last commit that changed `rtl/`.
