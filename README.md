# Grasmere-STS

Grasmere-STS is the scrambled-timestamp-sequence correlator of a secure-ranging UWB receiver,
built as an ASAP7 hard macro for 998.4 MHz. It accumulates one receive chain's STS segment
against its 4,096 pulse polarities into a 256-tap window, then runs up to 16 template-channel
cancellation passes and streams out the residual window with a first-path report. The macro is
a row of eight hardened correlator tiles (`sts_tile`) under a top level (`grasmere_sts`) with
eight buffer SRAMs, a template SRAM, the feeder, the pass control and an AXI4-Lite register block.

<img src="runs/grasmere_sts_route.png" width="480" alt="Routed grasmere_sts, M2 to M7: the tile row on the south edge, the SRAM columns in the west">

Both levels pass sign-off: `make signoff` at eaeb217, on the layout of 60a3538 and the RTL of
3a250db (runs/closure.rst, "``make signoff`` on the layout of 60a3538"), ended `SIGNOFF PASS`
on the tile and on the top. One target of the requirements is still missed, and is open in
`signoff/pending`: in the project's flat timing over both levels, the latest `clk` flop arrives
at 601.6 ps at SS against the 595 ps insertion limit. Every figure below comes from that `make
signoff`, except where a row names another run:

- `sts_tile`: `SIGNOFF PASS sts_tile: 28 passed`, with setup +11.8 ps at SS, hold +7.2 ps at FF,
  5.244 mW, 6,739.6 um2 of die and 0.23% IR drop. Its floorplan check, scan flush, four-state
  simulation, pass timing and clock-tree report passed.
- `grasmere_sts`: `SIGNOFF PASS grasmere_sts: 30 passed` (10,730 s), with setup +25.1 ps at SS,
  hold +4.0 ps at FF, port register skew 36.3 ps against 50.1 ps, 0 DRC violations, LVS clean,
  99.12 mW at TT and 0.70% IR drop (both estimates: SRAM views).
- The project's own checks on the top: floorplan check, tile metrics, scan flush of 7 chains
  (26,957 flops) and the netlist simulation passed. Flat timing over both levels (`make
  flat-timing`) passed in both modes at FF and in `shift` at SS, and failed in `func` at SS on
  the insertion delay alone. `make signoff` therefore ended `13 passed, 1 failed`.

The item open in `signoff/pending`:

- `flat_insertion`. Insertion delay is judged at each register's late clock arrival with the
  SDC's 5% derate, as the requirements state the target. The latest `clk` flop,
  `u_feeder.window_sign[12]`, is at 601.6 ps at SS against 595 ps (387.4 ps at FF); the skew,
  84.8 ps, is within its 100 ps. The 56 flops over the limit (596.3 to 601.6 ps) are all feeder
  window registers on the nine leaves of one branch buffer, `clkbuf_6_1__f_clk`, an LVT
  `BUFx12` with 22 loads, so the whole branch is late (`make flat-timing` on the same layout,
  which names the clock nets of the flops over the limit). A flat-timing session outside the
  repository, with that buffer and its parent replaced by their SLVT twins of the same footprint
  and no wire changed, read 588.8 ps and 71.9 ps of skew at SS, with setup, hold and the
  boundary report as before (runs/closure.rst, "The late branch"). That swap has not been made in
  the layout. The tile flops reach about 551 ps midway, behind a routed tile trunk of 321.5 to
  336.0 ps, which leaves them about 7 ps inside the limit at the late arrival.

## Targets and results

Unless a row says otherwise, every figure comes from `make signoff` at eaeb217 on the layout of
60a3538 (runs/closure.rst, "``make signoff`` on the layout of 60a3538"): the whole runs of both
levels, the project's own checks, and `make views` and `make views-compare` on that build.
Paths and power through the SRAMs use their typical-only views and are estimates.

| Target (requirements) | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core and AXI clocks | 998.4 MHz, 499.2 MHz synchronous | both levels timed at 1,001.6 ps and 2,003.2 ps | SDCs in `constraints/`, both whole runs |
| Modes | functional, scan shift at 100 MHz | `func` and `shift` at SS, TT and FF in both whole runs | as above |
| Uncertainty | 30 ps setup, 8 ps hold | in every SDC | as above |
| Port budgets | samples 400 ps, polarities 500, template 450, outputs 450, AXI 1,000 | held by the top's SDC, and every port path met them (worst output setup +48.1 ps at SS, output hold +44.5 ps at FF); port register skew 36.3 ps at SS against 50.1, `axi_clk` 4.4 ps against 100.2 | top whole run |
| Tile setup at SS, 5% OCV | WNS >= 0 | +11.8 ps (`func`) | tile whole run |
| Tile hold at FF | WNS >= 0 | +7.2 ps (both modes) | as above |
| Top setup at SS | WNS >= 0 | +25.1 ps (`func`), +407.4 ps (`shift`) on the top alone; flat over both netlists +20.0 ps, with the port budgets counted from the register nearest the mean of the top's own registers, as sign-off and the hand-off SDCs count them (estimate: SRAM views) | top whole run, `make flat-timing` |
| Top hold at FF | WNS >= 0 | +4.0 ps on the top alone (both modes); flat +4.4 ps | top whole run, `make flat-timing` |
| Insertion and skew, pin to flop, at the late arrival with 5% OCV | at most 595 ps and 100 ps | flat over both levels at SS: `clk` 516.8 to 601.6 ps (insertion listed in `signoff/pending`), skew 84.8 ps, `axi_clk` 546.0 to 555.9 ps; at FF 387.4 ps and 72.9 ps; tile alone 207.0 to 251.8 ps at SS, 44.8 ps skew; clock slew at TT 52.5 ps against 60 | `make flat-timing` (`func`), `make tile-clock`, top whole run |
| Boundary paths (review finding R7) | launch and capture within 30 ps | 25.0 ps at SS, 18.8 ps at FF, in both modes | `make flat-timing` |
| Tile outline | 52% at the start of placement, 1:2, M1 to M6 | 52.0%, core 55.89 x 111.78 um, die 58.05 x 116.10 um (goal 6,600 to 6,880 um2: 6,739.6), routed to M6 | `make tile-metrics`, tile whole run |
| Top outline | 2:1, AXI and scan north, channels at most 12 um, M1 to M7, M8 and M9 for power | 632.34 x 316.17 um (199,927 um2, goal at most 204,000), 11.934 um channels, pins by edge as specified | `make top-check`, `make tile-metrics`, top whole run |
| SLVT share | at most 28% | tile 0.4%, top 1.5% of the cells | `make tile-metrics`, the top's final stage report |
| Static IR drop | 3% per rail over both levels | tile 0.23% VDD, 0.21% VSS; top 0.68% VDD, 0.70% VSS (SRAM power as specified: estimate) | both whole runs |
| Register file | cell area and worst port slack reported | 1,925.0 um2 of the tile (57.0% of its cells); worst port slack 41.8 ps (service read port) at SS | `make tile-metrics` |
| West-to-east hop | exactly two cycles | not checked at the tile's pins on its own; every bench run matches the model, whose tap alignment rests on the two cycles | `make ci` |
| Cancellation pass | at most 56 cycles | 54 from the SEARCH to the last corrected tap written, the longest of 473 passes in twelve runs on the RTL of 3a250db; 46 between SEARCH commands (MAX_PASS, held exactly) | `make pass-timing` on the RTL at bbc57d0, within `make signoff`; `pass_pair` in `make ci` |
| Segment rate | 65,536 cycles a segment | 65,536 (`bench_segment_cycles`) | both whole runs |
| Size | about 225,000 cells and nine SRAMs as placed | 8 x 24,811 + 28,330 = 226,818 synthesized; 9 SRAMs | both whole runs (`synth_cells`) |
| Netlists against the model | bit for bit | 12 runs, 900,828 cycles, 11,352 result words, 0 differ | `make netlist-sim` |
| Sign-off | both levels | tile `SIGNOFF PASS`, 28 checks; top `SIGNOFF PASS`, 30 checks | both whole runs in `make signoff` |

## Open items and known weaknesses

Open:

- The `signoff/pending` row above: the latest `clk` flop, `u_feeder.window_sign[12]`, at
  601.6 ps at SS against 595 ps in flat timing.
- No run offers a segment's first polarity on the edge of its own `smp_start` while the group of
  the segment that this start drops is still live, so one branch of the input stage is not
  reached (runs/rtl_repair.rst).
- The twelve testbench runs took 41.7 s of simulation in `signoff run --only bench` at 3a250db,
  over the 40 s that the command advises for gate-level and mutant runs (a note, not a failure).
  In `make ci` of 0e389e7, on a later machine, they took 28.5 s.
- The edge on which a cancellation is due, the 4,128th after the segment's last sample when
  nothing holds back its last block's replay (Grasmere-STS interface, section *Template*), is
  checked only on the one-block segments of the `template` run (runs/template_due.rst).

Known weaknesses, read on the builds and left as they are:

- The clock-tree step lines the tile flops up with the top's flops by delay buffers that it
  counts at 24 ps each, on placement estimates. Where the first buffer on the heavily loaded root
  adds about 62 ps, it puts three on the top's register tree and one on the tile trunk, which the
  ECO round takes out once the routed trunk proves slower than estimated. A balance on measured
  buffers (172179c) left the routed tiles 71 ps after the top's registers with nothing for the
  ECO round to take out, and was withdrawn (runs/closure.rst).
- The routed tile trunk is a tree of six buffers from the `clk` pin that reaches the tile pins
  at 315 to 346 ps at SS midway, depending on the build (321.5 to 336.0 ps in this one); with the
  tile's own tree (up to 251.8 ps at the late arrival) the tile flops sit close to the 595 ps
  limit.
- The ECO round judges its clock edits before the changed clock nets have wires. Its late moves
  are whole buffer stages, about 45 ps at SS, coarser than the 48 ps windows; the repair round
  reads the routed wires and moves or delays the registers still outside their windows.
- The repair round judges the nets of its own buffers before they have wires. In this build it
  reckoned +5.2 ps of setup, and the extraction of its routed wires read -5.3 ps;
  the threshold round (`make top-swap`) reads those wires and puts SLVT twins of the same
  footprint on the paths under 5 ps, here 28 cells, for +25.1 ps.
- The ECO and repair rounds route again every net whose pins changed, and the incremental
  global route does not keep a clock net to the clock layers (M4 to M7). A clock net routed
  again can therefore take M2 and come out slower, so the repair round changes the pins of no
  clock net but those of the registers that it moves.
- The flow's stage reports list slew violators (`*_electrical.rpt`), but no stage stops on
  them; the repair round repairs slew and capacitance on routed wires with a 10% margin, and the
  whole run's `electrical` check is the judge.
- Each stage's stamp holds its command, and with it the thread count, so a hand-off target run
  at another `THREADS` than the build's starts the flow again from synthesis. Run `make views` at
  the thread count of the build.
- The tile keeps its own copy of the scan output buffering, which the top takes from
  `flow/common/scan_ports.tcl`, so that the tile's stage inputs stay as they were built.
- The station registers of tiles 6 and 7 on `core_srch_valid` sit far from their stations, and a
  register more than 30 um from its small tree's leaf gets a leaf of its own.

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
(detailed route 105, beside four testbench jobs) and its whole run 28 minutes, the top's
build 3 hours 36 minutes (detailed route 50, ECO round 44) and its whole run 3 hours 17 minutes.

| Command | Result |
| --- | --- |
| `python3 model/gen_cases.py` | writes the vectors in `tests/cases/` from `tests/cases/cases.json` |
| `make tile-place`, `make top-place` | each level through placement, one content-hashed stage at a time |
| `make tile-views`, `make top-gds` | the tile through routing, its check on the extracted wires (`make tile-eco`), GDS and its hand-off views, and its pins' boundary clock windows (`make tile-boundary`); the top through routing, its ECO round on the extracted wires (`make top-eco`), a repair round on the ECO round's own extracted wires (`make top-repair`), a threshold round on the repair round's extracted wires (`make top-swap`), fill and GDS |
| `make tile-check`, `make top-check` | floorplan and scan rules on a level's database |
| `make tile-scan`, `make top-scan` | scan flush through every chain of a level's final netlist |
| `make tile-clock` | insertion delay and skew from the tile's clock pin to every flop at its late arrival with the 5% derate, at SS and FF |
| `make tile-metrics` | starting utilization, SLVT share, register file area and port slack, channels and shapes |
| `make flat-timing` | flat timing of both levels in `sta`, both modes at SS and FF, with the R7 boundary report, insertion and skew at the late arrival (naming the clock nets of any flops over the insertion limit), and the worst slack of the `clk` and `axi_clk` crossing paths |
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
the freeze an RTL change needs a reason from a report, a review or a failing test. The two such
changes are bf70a80, the repair of the polarity match and of template completeness, for which
the runs `realign_stall`, `realign_late` and `template_reset` fail on the earlier RTL, and
3a250db, which takes a dropped segment's polarities one per cycle again, for which the eight-block
part of `realign_late` fails on the earlier RTL (runs/rtl_repair.rst). 3a250db is the last commit
that changed `rtl/`. The ECO rounds of both
levels and the top's repair and threshold rounds are stages of the flow, and each of them ran in
the build of 60a3538 that `make signoff` judged, so no ECO script or patch is kept outside the
flow.
