Closure: resized tile and the top's clock-tree stage
===================================================

This record follows the first full pass (runs/clean_rebuild.rst, runs/top_signoff.rst). Its
misses were moved back into the stages that made them: the tile's outline into its floorplan,
the tile's slew repair into global route, and the top's three ECO rounds into its clock-tree
stage, with one ECO round left on the routed top. The RTL did not change.

Tile outline
------------

The floorplan now swaps the flops for scan flops before it sizes the core, so the core follows
the cell area that placement starts with (``make tile-floorplan`` at 92e7e71):

::

    Floorplan: 24811 cells, 3052.5 um2 synthesized
    Floorplan: 3251.1 um2 with scan flops
    Floorplan: core 55.89 x 111.78 um, die 58.05 x 116.10 um, utilization 0.520

.. list-table:: Tile before and after the resize
   :header-rows: 1

   * - Figure
     - 55.4% tile (043017c)
     - 52.0% tile (2653145)
   * - Core, die (um)
     - 54.16 x 108.27, 56.32 x 112.59
     - 55.89 x 111.78, 58.05 x 116.10
   * - Die area (um2; goal 6,600 to 6,880)
     - 6,341
     - 6,740
   * - Cells after global route
     - 26,289
     - 25,786
   * - Global route setup at SS, hold at FF (ps)
     - +8.9, +12.0
     - +7.8, +12.0
   * - Detailed route markers by iteration
     - 12,591, 2,818, 2,505, 130, 4, 0
     - 13,288, 3,157, 2,890, 150, 13, 0
   * - Detailed route (ten threads)
     - 6,958 s
     - 7,479 s, beside two other runs
   * - ECO on the extracted wires (``make tile-eco``)
     - 2 nets buffered for slew (345.0 ps at FF), 192 nets rerouted in 107 minutes
     - nothing over its limit, no route
   * - Final setup at SS, hold at FF (ps)
     - +4.8, +8.9
     - +12.9, +7.2

Global route now repairs slew and capacitance with a 10% margin (``design_margin_pct`` in the
level's settings), which is the margin that the tile's ECO used on the extracted wires. On the
resized tile the ECO found nothing to repair and left the routing as it was:

::

    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0033] No hold violations found.
    ECO: 0 new or resized cells; 0 changed nets and 0 nets around the new cells taken off
    ECO: no cell or net changed, so the routing stands as it was

The stage times of ``make tile-boundary`` from the new floorplan were 24, 33, 188, 65, 26, 142,
246, 7,479, 89, 102, 9, 48, 48, 50, 32 and 31 s (floorplan to the FF boundary table).

Tile sign-off
~~~~~~~~~~~~~

``make signoff`` at 2653145 ran the resized tile's whole ``signoff run signoff/sts_tile.toml
-j 4`` beside the top's build. Every check passed but ``record``, whose figures were the earlier
tile's:

::

    FAIL  record       11 of 15 items passed, 0 s
            fail core_area_um2: 6247.4, recorded as 5864.1 (within 117)
            fail die_area_um2: 6739.6, recorded as 6341.3 (within 127)
            fail power_mw: 5.244, recorded as 5.3789 (within 0.108)
            fail wire_length_um: 1.6935e+05, recorded as 1.8056e+05 (within 3.61e+03)
    SIGNOFF FAIL sts_tile (not signed off): 27 passed; failed: record; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The same run with ``--record`` (``--out build/signoff_record/sts_tile``, 32 minutes) wrote the
resized tile's figures to runs/signoff.csv:

::

    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       13 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sts_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

.. list-table:: Resized tile, whole run
   :header-rows: 1

   * - Figure
     - Value
   * - Setup at SS (``func``, ``shift``)
     - +11.8 ps, +6,240 ps
   * - Hold at FF (both modes)
     - +7.2 ps
   * - Worst slew, SS and FF (limit 320 ps)
     - 282.5 ps, 273.2 ps
   * - Power on the workload (TT), IR drop
     - 5.244 mW, 0.23% VDD and 0.21% VSS
   * - Die goal (6,600 to 6,880 um2)
     - 6,739.6 um2
   * - DRC, LVS, routing
     - passed (DRC on 36 of 72 windows), traced clean, 0 opens, shorts and rule violations

The tile's own checks in the same ``make signoff`` passed: the floorplan check on the final
database (24 passed, 52.0% at the start of placement), the scan flush (4 chains, 2,725 flops,
0 wrong), the four-state run and the clock-tree report (SS 192.3 to 233.3 ps, mean 215.1 ps,
41.1 ps skew; FF 110.2 to 137.2 ps, 27.0 ps skew).

Shared stage scripts
--------------------

Global route, detailed route and the final stage are one script each in ``flow/common`` for
both levels. Each level gives its hooks in its own ``level.tcl`` (how a database is opened after
the tree, the clock report, the resistance of M8 and M9) and its global-route layer adjustments
in its settings. The ECO scripts open and close through ``open_eco`` and ``close_eco``
(``flow/common/eco_common.tcl``). The first tile ECO after the change stopped at once, because
28d951d named the two procedures without adding them; 2653145 added them.

The top's clock tree
--------------------

The top's clock-tree stage (``flow/grasmere_sts/cts.tcl``) now does the work of the first
pass's three ECO rounds:

- The tile and SRAM trunks are driven from the ``clk`` port through spine buffers at most
  100 um apart. The port net no longer gets repair buffers, which the balancing used to split
  between branches (the ``wire7289`` and ``wire7288`` pair of the first pass).
- Registers that the tree builder hangs on branch nets are moved to the nearest leaf net, the
  cause of the 100 ps clock slew at TT that the second ECO round mended.
- The 1,074 top registers on paths through tile pins are clocked from small trees of their own
  (``clkbuf_edge_N``), one for each tile, hung on the net of that tile's clock pin. The top's
  trunk then carries each tile and its registers together, and only the small tree must match
  the tile's own insertion, which the tile's boundary tables give (``make tile-boundary``). Each
  small tree is shifted with delay buffers at its root into its registers' windows, 8 ps inside
  the 30 ps of review finding R7, and registers that stay early get a buffer of their own.
- The built tree is timed with clock wires of 25 ohm and 0.11 fF a micron, what the routed
  top's extraction gave for its clock nets (15 nets with the double-spacing rule: 21.7 ohm and
  0.096 fF a micron; 141 plain clock nets: 28.4 ohm and 0.135 fF). With the platform's M5
  figures the top's ``clk`` flops timed 71 ps later than on the extracted wires of the same
  routed top; with these figures the ``axi_clk`` tree, a small tree like the boundary ones,
  timed within 0.3 ps of the extraction.
- ``scan_en`` is timed in both modes and buffered by placement's repair, and every scan port
  has a buffer of its own (e7d5268).

One ECO round is left (``make top-eco``): on the extracted wires it evens the tile clock pins
(each with its small tree), takes buffers out of or adds them below the tile and ``axi_clk``
chains, delays boundary registers that came early (6 ps inside the limit, since the changed
nets lose their extraction), repairs setup at SS and hold at FF, and routes the changed nets.

Trial on the first pass's placed top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The new clock-tree stage was run on the first pass's placed top (e6fad8d, on the tile's views
from before the resize), outside ``build/``. Its first run put every boundary register up to
185 ps late: the SRAM balancing counted the registers on the small trees as SRAM sinks and
delayed them. With that corrected, the stage ended with:

::

    Clock: 164 registers on u_tile_0's paths on a tree of 4 levels
    Clock: 130 registers on u_tile_1's paths on a tree of 4 levels
    Boundary: after the small trees: 1074 top registers on tile paths, 308 outside their windows, worst by 37.6 ps
    Boundary: pass 1, a delay buffer in front of 307 register clock pins
    Boundary: after pass 2: 1074 top registers on tile paths, 2 outside their windows, worst by 40.4 ps

The two left were the ``core_srch_valid`` registers of stations 6 and 7, which came late
because the shift of their small trees was chosen halfway between the earliest register's need
and the latest's room. The shift now goes only as far as the latest register allows, and early
registers are left to their own buffers. The stage's other figures against the first pass:

.. list-table:: Clock-tree stage on the same placed top
   :header-rows: 1

   * - Figure
     - First pass (e6fad8d)
     - Trial
   * - Cells
     - 30,925
     - 31,976
   * - Setup at SS, hold at FF after repair (ps)
     - +0.4, +11.0
     - -3.7 (one endpoint), +11.0
   * - ``clk`` flops at SS, mean and spread (ps)
     - 562.3, 76.7
     - 536.4, 86.7
   * - Tile flops less top flops at SS, FF (ps)
     - +8.6, +22.3
     - +3.6, +4.7
   * - ``axi_clk`` less ``clk`` at SS, FF (ps)
     - +7.6, -7.0
     - -1.6, -17.8

Global route on the trial gave -32.9 ps setup at SS (the first pass: -28.6) and +11.8 ps hold
at FF. Detailed route on five threads left 9,550, 820, 426, 25 and 0 markers in 105 minutes.

The ECO round on the trial's extracted wires found the tile clock pins 43.3 ps apart (tiles 4
to 7 one trunk buffer earlier than tiles 0 to 3, as in the first pass) and delayed tiles 4 to
7 by a buffer each, with their small trees. Of the 1,074 boundary registers, 122 were then
outside their windows (6 ps inside the limit), by up to 35.1 ps. Delays in front of the early
ones left 31, all late: the capture registers of stations 0 and 1 on the tiles' ``rd_*`` and
``srch_*`` outputs, at up to 603.8 ps against windows that end at 589.5 ps. A round that only
delays early registers stops there. The round now also plans, on the extracted wires and before
any edit, a move of each late register one level up its clock tree, onto the input net of the
buffer that drives it, with the delay buffers that bring it back inside:

::

    Boundary: after pass 3: 1074 top registers on tile paths, 31 outside their windows, worst by 35.1 ps
    Boundary: g_station[0].u_service_station/core_srch_mag[20]$_DFF_P_ late at 603.8 ps at SS, 553.0 ps above its buffer clkbuf_edge_0_1_0_1_1; 0 delay buffers
    Boundary: clkbuf_edge_0_1_0_1_1 left without a load, taken out
    Boundary: 31 late registers moved one level up their clock trees
    Boundary: after the repairs: 1074 top registers on tile paths, 0 outside their windows, worst by 0.0 ps

The last line rests on the extracted wires of the unchanged nets and on no wire for the changed
ones; flat timing of the final database decides.

Rebuild on the resized tile
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` at 2653145 built the top on the resized tile's views. Its clock-tree stage
(1,025 s) shifted the eight small trees by 0 to 2 delay buffers and delayed 298 early registers,
leaving 4 of tile 0's registers (three feeder ``west_*`` registers and one station-0 register)
up to 8.6 ps into the 8 ps margin at SS; it ended at +10.9 ps setup and +10.7 ps hold (the
first pass: +0.4 and +11.0). Global route (2,109 s) ended at -28.1 ps setup at SS and +6.8 ps
hold at FF on its estimates (the first pass: -28.6 and +12.0). Detailed route on ten threads
left 9,180, 1,011, 592, 10, 3 and 0 markers in 4,090 s.

The extraction before the ECO round (``5_3_eco_before``) found the tile clock pins 21.7 ps apart
(tiles 4 to 7 earlier), the tile flops 39.0 ps after the top's ``clk`` flops at SS (21.8 at
FF), ``axi_clk`` 37.4 ps after ``clk``, and setup at -149.4 ps at SS with -13,761 ps in all,
hold at -44.1 ps at FF:

::

    Startpoint: g_station[4].u_service_station/core_rd_data[12]$_SDFF_PN0_
    Endpoint: u_result_stream.fifo[292]$_DFFE_PP_
        598.82  clock network delay (propagated)       launch, a boundary register
        467.10  clock network delay (propagated)       capture, in the column east of tile 7
       -149.42  slack (VIOLATED)

Two causes stand out. The floorplan kept all 473 result stream registers in the column east of
tile 7, so every station's readout crosses the die to the stream's buffer through OR trees and
wire buffers with 200 ps slews, where only the output stage needed to be near the ``res_*``
pins. And the clock-tree stage's estimate put the top's ``clk`` flops about 40 ps later than the
extracted wires did (559.6 against 520.0 ps at SS), while it met the tile trunk within 3 ps, so
the boundary registers, which follow the tiles, come out some 40 ps after the registers they
talk to in the top. The ECO round kept its tile chain, since it chose the count by the spread
over all flops, which the boundary registers set, not by the tiles' mean.

The floorplan now holds only the 43 registers that drive the ``res_*`` pins in the column
(2bf9d33), and the ECO round chooses the tile chain count by the tile flops' mean against the
top's at both corners, as it does for ``axi_clk``. Both change the top's stages from the
floorplan on, so the top is to be built again. The ECO round of this build was left to run
with the earlier script; of the 1,074 boundary registers, 121 were outside their windows before
its edits, by up to 19.6 ps, and its plan moved 56 late ones up their clock trees.

``make signoff`` at 5ba1832 then started the top again from its floorplan on the same tile
views (the tile's stages stood up to date): a die of 632.34 x 316.17 um (199,927 um2, against the
goal of at most 204,000), 11.934 um channels, and 43 result stream output registers in the
column east of tile 7. Its power grid took 572 s; its global placement stopped after 338 s
in the placer's iterations over the main area and the 43-register ``result_stream`` group.
The step's own summary held the cause, which the stage log had cut off:

::

    [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and increasing
    relative to minimum,and the HPWL has significantly worsened. Consider re-running with a
    smaller max_phi_cof value.

The group's overflow fell to 0.215 at iteration 100 and rose to 0.39 by 120, while the main
area's stood at 0.87: with 43 cells alone in a region of 3,979 um2, the placer's check for
divergence fired on the group's overflow, with no saved snapshot to return to, and the check
then stops the step. The same placement with all 473 result
stream registers in the group had run through on the first pass's floorplan.

The floorplan then made no group (ab57ba2), and global placement put the 43 registers beside
their ``res_*`` pins, 4 um inside the core's east edge on the row of each pin, held them fixed
while it placed the rest and released them after it. Placement ran through (519 s), and its
repair left setup at -133.7 ps at SS (-4,596.7 ps in all), every violating path ending at a
``res_data`` register and starting at ``res_ready``:

::

    Startpoint: res_ready (input port clocked by clk)
    Endpoint: u_result_stream.res_data[38]$_DFFE_PP_
      450.00  450.00 v input external delay
       61.57  552.80 v place7738/Y (BUFx12f_ASAP7_75t_SL)
       81.63  634.43 v _41957_/Y (OR2x6_ASAP7_75t_SL)
      ...
       53.48  920.44 v place6006/Y (BUFx16f_ASAP7_75t_SL)
      143.35 1063.79 ^ _46319_/Y (AOI21x1_ASAP7_75t_SL)
                     -133.71   slack (VIOLATED)

The stream loads its output registers on ``load = !res_valid | res_ready`` and chooses between
the FIFO's head and the held report words on ``pop = load & (fill != 0)``; synthesis folded
that choice into the FIFO's read multiplexer, which sits with the FIFO's storage near the
stations. With the output registers at the east edge, ``res_ready`` crosses the band to the
multiplexer and its result crosses back, some 250 ps of buffered wire. The output stage is
therefore placed freely with the rest of the stream (73cacd4); the column east of tile 7 holds
the port buffers only. Narrowing the column instead would lower the die's
height with its width (2:1) and bring the west SRAM columns down to 9 um above tile 0, into
the station band, so the column is kept; the die meets its goal with it.

Rebuild with the result stream placed freely
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` at 73cacd4 rebuilt both levels. The tile's whole ``signoff`` run ended SIGNOFF
PASS with 28 checks (setup +11.8 ps at SS, hold +7.2 ps at FF, 5.244 mW, die 6,739.6 um2), and
its own checks passed: the floorplan check (24 passed), the scan flush (4 chains, 2,725 flops),
the four-state simulation and the clock-tree report (110.2 to 137.2 ps at FF, 27.0 ps skew).

The top's stages on it, with the figures that each stage's log printed:

- Floorplan and power grid, 618 s; global placement, 608 s, with no group.
- Placement: setup +27.4 ps at SS, hold -10.8 ps at FF before the clock tree, 0.3% SLVT,
  28,847 cells of the top's own, 32.9% utilization. The result stream landed at x = 250 to
  310 um, y = 125 to 145 um, above tiles 3 and 4.
- Clock tree, 881 s: setup +9.9 ps, hold +10.3 ps. Of the 1,074 boundary registers, 305 were
  outside their windows before the delays, 288 after the small trees, and 4 after the first
  delay pass, by up to 4.8 ps into the 8 ps margin (tile 0's tree needed 2.8 ps and had room
  for -4.8).
- Global route, 1,602 s: setup -43.6 ps at SS (-829.5 ps in all), hold +11.7 ps at FF. Every
  worst path starts at ``res_ready`` and ends at the result stream's ``fill``, ``used`` or
  ``res_data`` registers. The port's budget counts from the reference register at the clock's
  mean arrival, 666.2 ps, while the capturing registers' clock came at 585.6 ps, and the
  path's long wires took repair buffers of 131 ps each.
- Detailed route, 3,308 s: 0 markers.

The ECO round stopped after 224 s in its legalization (DPL-0033: overlaps). Its log showed
the tile flops 26.6 ps after the top's ``clk`` flops at SS (19.4 ps at FF), one tile chain
buffer taken out (11.0 ps left), one ``axi_clk`` chain buffer taken out (13.6 ps left) and 71
late registers moved one level up their trees. The overlapping cells were new boundary delay
buffers, ``clkbuf_boundary_1`` to ``_4``, on top of registers of stations 6 and 7
(``core_srch_valid``, ``core_rd_data[4]`` and ``[5]``). The moves of late registers had left
the clock-tree stage's buffers of those names without a load and taken them out; the delay
buffers added next reused the freed names, and the legalization, which holds in place every
cell whose name and master it noted when the round opened, locked the new buffers where they
had been put, on their registers. A new boundary buffer now never takes a name that a cell held
when the round opened (a1f0c31).

After the round, the top's signoff run and its checks started on the database of an earlier
build, since ``make signoff`` went on after a failed top build; they were stopped before they ended, and
their results are not used. ``make signoff`` now judges the top only after its build ran
through (1b314fe).

The ``res_ready`` paths are moved to the clock-tree stage (db293da): the registers that capture
from the core's data input ports, other than those on tile paths, are brought to within 20 ps
of the registers' mean arrival at both corners with delay buffers in front of their clock pins,
so that the port budget is not spent on the tree's skew. The paths that these registers launch
lose the same time, and the stage's repairs follow it.

The build folder of that run was not kept, so ``make signoff`` started again from an empty build
folder at 1b314fe, and the top's stages read the scripts as of db293da. The changes to the
ECO's buffer names and the clock tree have not run yet.

Rebuild from an empty build folder
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` started at 1b314fe on an empty build folder; every stage of both levels read
its scripts as of 25570bf (the ECO naming, the legalization's hold on unmoved cells only, and
the clock tree's step for input port registers all landed before the stages that read them
ran). The tile's build took 3,086 s and its whole ``signoff`` run ended ``SIGNOFF PASS
sts_tile: 28 passed``; its floorplan check, scan flush, four-state simulation and clock-tree
report passed. The top's build ran through to GDS in 5,856 s. Figures from each stage's
summary (setup at SS, hold at FF):

- Placement: +27.4 ps, -10.8 ps before the tree, 28,847 cells, 0.3% SLVT.
- Clock tree: +9.9 ps, +10.3 ps. The new step found 127 top registers on the data input
  ports' paths and 7 of them outside 20 ps of the mean, all late (``u_input_stage``
  ``port_sample`` registers, up to 27.2 ps), none early, so it added no buffer: at the tree's
  estimate the result stream's ``res_ready`` registers sat within 20 ps of the mean. The 80 ps
  gap that global route showed at 73cacd4 therefore comes with the global-route parasitics of
  the clock nets, not from the tree's estimate, and this step does not reach it.
- Global route: -43.6 ps (-829.4 ps in all), +11.9 ps, as at 73cacd4.
- Detailed route: 0 markers.
- ECO round on the extracted wires: before it -46.9 ps (-322.5 ps in all) and -36.5 ps; tile
  flops 41.1 ps after the top's ``clk`` flops at SS (24.9 ps at FF), one tile chain buffer
  taken out (4.9 ps left), one ``axi_clk`` chain buffer taken out (12.1 ps left); of the 1,074
  boundary registers 108 outside their windows before the delays, 19 after, 0 after the late
  moves and repairs. The legalization ran through. After its repairs: +10.8 ps, +12.0 ps.
- Final stage, on its own extraction: setup -0.1 ps at SS (``g_station[6]`` ``core_srch_mag[1]``
  to ``u_path_select.pair_mag[81]``, a boundary path from tile 6's station register), hold
  -1.5 ps at FF (``u_path_select.pair_tap[0]`` to ``g_station[0]`` ``core_srch_mag[3]``), 33,081
  cells of the top's own.

The top's whole ``signoff`` run and its own checks started on this final database; they had
not ended when this record was written, so the top's verdict is still open.

Clean rebuild at dfb3f07
~~~~~~~~~~~~~~~~~~~~~~~~

The top's ECO round now repairs to 20 ps of setup and hold margin (it was 10 and 12 ps), since
at 25570bf the final stage's own extraction read 10.9 ps less setup slack and 13.5 ps less
hold slack than the round's estimate after its repairs. ``make signoff`` ran from an empty
build folder at dfb3f07, with the defaults; every stage of both levels read the scripts of
that commit.

- Tile: build 6,311 s (its detailed route took 4,646 s of it, with the same markers by
  iteration as at 2653145: 13,288, 3,157, 2,890, 150, 13, 0). Whole ``signoff`` run:
  ``SIGNOFF PASS sts_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt,
  levels, faults`` in 1,860 s, with the recorded figures (setup +11.8 ps, hold +7.2 ps,
  5.244 mW, 6,739.6 um2). Its floorplan check, scan flush, four-state simulation and
  clock-tree report passed. ``signoff run signoff/sts_tile.toml --release -j 3`` on the same
  build, beside the top's build, also ended ``SIGNOFF PASS sts_tile: 28 passed`` (DRC on 36
  of the die's 72 windows, LVS by tracing the metal to the cells' pins, as the tool notes).
- Top, up to detailed route: the same figures as at 25570bf, stage by stage (placement
  +27.4 / -10.8 ps, clock tree +9.9 / +10.3 ps, global route -43.6 / +11.9 ps, 0 markers).
- Top ECO round, on the extracted wires: before it -46.9 ps (-322.5 ps in all) and -36.5 ps.
  Tiles 4 to 7 got one delay buffer at their clock pins (26.4 to 30.4 ps early), one tile chain
  buffer came out (tile flops 4.9 ps from the top's at the worse corner), 89 boundary
  registers got a delay buffer and 19 late ones moved one level up their trees; 0 of the 1,074
  boundary registers were outside their windows after the repairs. Setup repair resized 39
  cells (-11.5 ps to +20.2 ps). Hold repair at the 20 ps margin inserted 3,184 hold buffers on
  3,180 endpoints, most of them scan inputs (``SI``) whose slack lay between 0 and 20 ps, the
  worst real miss -13.4 ps. After its repairs: +20.2 ps, +20.0 ps, 36,032 cells. Legalization
  held 32,692 cells in place; 6,407 changed nets and 22,204 nets around the new cells were
  routed again, ending with 0 markers (10,018, 752, 264, 4, 0).
- Final stage, on its own extraction: **setup +5.5 ps at SS** (``g_station[6]``
  ``core_srch_mag[1]`` to ``u_path_select.pair_mag[81]``, the path that missed by 0.1 ps at
  25570bf) and **hold +0.7 ps at FF** (``u_path_select.pair_mag[15]`` to ``g_station[0]``
  ``core_srch_mag[2]``). The extraction took 14.7 ps of setup and 19.3 ps of hold slack off
  the round's estimate, more than at 25570bf, so the 20 ps margins left little to spare.
- The top's build took 11,632 s (ECO round 42 minutes, final stage 27 minutes).

The top's whole ``signoff`` run and its own checks started on this final database at the end
of the build. Of the checks, the floorplan check (28 items, 267 s, among them "scan output
buffers: 7 ports, each driven by a buffer of its own"), tile metrics (19 items, 111 s) and the
scan flush (``PASS scan flush: 7 chains, 26919 flops``, 1,117 s) passed. By the time this
record was written, the whole run had passed lock, size, structure (7 of 7), design (14 of 14),
equiv (6 of 6), bench (13 of 13), coverage, gatesim (18 of 18), mutants, rtl (6 of 6) and
placement (4 of 4), with frozen, rebuilt and antenna not applicable; its timing, layout, deck
and project checks had not ended, so the top has no verdict from this build.

``make netlist-sim`` on this build's final netlists (the top's with eight copies of the tile's),
against the model's vectors, passed in 1,418 s: ``PASS netlist simulation: 9 runs, 696864
cycles, 9288 result words compared with the model``, every word equal (workload 204,942 cycles
and 774 words; the others pass_pair, back_to_back, saturation, ties, overflow, core_reset, axi
and template).

``make flat-timing`` on this build (its ``func`` session at SS, run beside the whole
``signoff`` run into a folder of its own, 468 s; the other three sessions had not ended when
this record was written)::

    FAIL flat setup at func ss: WNS -2.7 ps, TNS -17.8 ps
    Flat setup: -2.7 ps from scan_en to u_axi_regs.held_data[26]$_DFFE_PP_/SE
    PASS flat hold at func ss: WNS 19.1 ps, TNS 0.0 ps
    PASS flat insertion clk at func ss: 570.2 ps, limit 595 ps
    PASS flat skew clk at func ss: 86.9 ps, limit 100 ps
    PASS flat insertion axi_clk at func ss: 513.8 ps, limit 595 ps
    PASS flat skew clk and axi_clk together at func ss: 86.9 ps, limit 100 ps
    Flat boundary: 33.6 ps at u_tile_4/srch_mag[20], launch 537.1 ps u_tile_4/u_search/srch_mag[20]$_SDFFE_PP0P_, capture 503.4 ps g_station[4].u_service_station/core_srch_mag[20]$_DFF_P_
    Flat boundary: 32.5 ps at u_tile_0/svc_amp_i[12], launch 497.5 ps g_station[0].u_service_station/svc_amp_i[12]$_DFF_P_, capture 530.0 ps u_tile_0/u_service/command_amp_i[12]$_DFF_P_
    FAIL flat boundary at func ss: worst arrival difference 33.6 ps, limit 30 ps

- Setup: every negative path starts at ``scan_en`` and ends at an ``SE`` pin in
  ``u_axi_regs`` (11 endpoints), where the top alone reads +5.5 ps at worst. Flat timing loads
  the ``scan_en`` tree with the tiles' own netlists and wires instead of their views' pin
  capacitance, which is the likely cause; it was not traced further. No path from a
  ``scan_in`` port is among the reported worst paths, so the head flop of each tile chain
  took the first pass's -12.1 ps scan input path off.
- Boundary (review finding R7): 33.6 ps against 30, worse than the first pass's 31.6 ps. The ECO
  round gave tiles 4 to 7 one delay buffer each at their clock pins for 26.4 to 30.4 ps, where
  a buffer of the tile chain measured 37.6 ps at SS, and the worst pin is tile 4's; tile 0's
  service paths launch from station 0 about 32 ps before the tile captures. The round found 0
  of 1,074 boundary registers outside the windows of the tile's views, so those windows and
  flat timing disagree by up to about 10 ps. Both stand in ``signoff/pending``.

The later flat sessions on the same build (``make flat-timing`` into its own folder)::

    PASS flat setup at func ff: WNS 200.4 ps, TNS 0.0 ps
    PASS flat hold at func ff: WNS 1.5 ps, TNS 0.0 ps
    PASS flat insertion clk at func ff: 361.6 ps, limit 595 ps
    PASS flat skew clk at func ff: 69.4 ps, limit 100 ps
    PASS flat boundary at func ff: worst arrival difference 21.8 ps, limit 30 ps
    PASS flat timing at func ff
    PASS flat setup at shift ss: WNS 388.1 ps, TNS 0.0 ps
    PASS flat hold at shift ss: WNS 19.1 ps, TNS 0.0 ps
    FAIL flat boundary at shift ss: worst arrival difference 33.6 ps, limit 30 ps
    PASS flat setup at shift ff: WNS 632.7 ps, TNS 0.0 ps
    PASS flat hold at shift ff: WNS 1.5 ps, TNS 0.0 ps
    PASS flat boundary at shift ff: worst arrival difference 21.8 ps, limit 30 ps
    PASS flat timing at shift ff

Flat hold at FF is +1.5 ps, against +0.7 ps on the top alone. At FF both modes pass every flat
check; at SS both modes miss the boundary limit, and ``func`` misses setup on ``scan_en``.

Hand-off views of this build (``make views views-compare THREADS=2 VIEWS_TILE_STAGE=
VIEWS_TOP_STAGE=``, beside the whole run, 32 minutes, exit status 0): every view of both
levels in ``build/views``, and each model less its own layout, at SS, over all port
arcs (a negative late or positive early figure is optimistic for the chip)::

    Model arcs: grasmere_sts model ss against grasmere_sts own ss
    Model arcs: input  axi_clk late    56 arcs,   -8.68 to   -3.97 ps, largest -8.68 at s_axi_awaddr[3]
    Model arcs: input  clk     late    60 arcs,   -7.69 to   -0.33 ps, largest -7.69 at smp_q[1]
    Model arcs: output axi_clk early   41 arcs,  +13.22 to  +18.66 ps, largest +18.66 at s_axi_awready
    Model arcs: output clk     early   51 arcs,   +5.30 to  +25.33 ps, largest +25.33 at res_valid
    Model arcs: output clk     late    51 arcs,  -10.02 to   -0.28 ps, largest -10.02 at res_data[39]
    Model arcs: sts_tile model ss against sts_tile own ss
    Model arcs: input  clk     late   104 arcs,   -7.24 to   -4.12 ps, largest -7.24 at acf_value[13]
    Model arcs: output clk     early  106 arcs,   +9.58 to  +19.06 ps, largest +19.06 at srch_mag[7]

Clean rebuild at 1191e03 (release 1.0)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` ran from an empty build folder at 1191e03, with the defaults, on a faster
machine than the runs above. Every stage of both levels gave the same result as at dfb3f07; the
flow, the constraints and the RTL are the same, and only documents changed in between.

- Tile: build 3,354 s (detailed route 2,550 s, markers by iteration 13,288, 3,157, 2,890, 150,
  13, 0 as before; boundary windows equal to the last digit). Whole ``signoff`` run, 877 s::

      SIGNOFF PASS sts_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

  with the recorded figures (setup +11.8 ps, hold +7.2 ps, 5.244 mW, 6,739.6 um2; ``record``
  15 of 15). Its floorplan check, scan flush, four-state simulation and clock-tree report
  passed. ``signoff run signoff/sts_tile.toml --release -j 3`` on the same build, beside the
  top's build, 1,126 s: ``SIGNOFF PASS sts_tile: 28 passed`` (DRC on 36 of the die's 72
  windows; LVS by tracing the metal to the cells' pins, as the tool notes).
- Top: build 6,009 s (floorplan 15 s, grid 304 s, global placement 279 s, placement 107 s,
  clock tree 487 s, global route 830 s, detailed route 1,448 s, ECO round 1,695 s, final stage
  733 s). Every stage printed the figures of dfb3f07: clock tree +9.9 / +10.3 ps, global route
  -43.6 / +11.9 ps, ECO round -46.9 / -36.5 ps before and +20.2 / +20.0 ps after its repairs,
  the same edits (tiles 4 to 7 one delay buffer at their clock pins, one tile chain buffer
  out, 0 of 1,074 boundary registers outside their windows), and the final stage **+5.5 ps
  setup at SS and +0.7 ps hold at FF**.
- The top's own checks on this build::

      PASS top channels: 8 tiles in one row, 11.934 to 11.934 um, limit 12.0 um     (floorplan, 97 s)
      PASS tile metrics                                                             (42 s)
      PASS scan flush: 7 chains, 26919 flops                                        (467 s)
      PASS netlist simulation: 9 runs, 696864 cycles, 9288 result words compared with the model  (609 s)

  and ``make flat-timing`` gave the dfb3f07 figures, line for line: at SS in ``func`` setup
  -2.7 ps (``scan_en`` into ``u_axi_regs`` scan enables), hold +19.1 ps, insertion 570.2 ps,
  skew 86.9 ps, boundary 33.6 ps (FAIL); at FF every check passes (hold +1.5 ps, boundary
  21.8 ps); ``shift`` at SS fails the boundary only (33.6 ps).

- The top's whole ``signoff`` run (``-j 8``, beside the checks above), 5,928 s, with the figures
  that it printed::

      FAIL  electrical   13 of 14 items passed, 4499 s
              fail pending/port_buffers: nothing fails under the pending row grasmere_sts:electrical:port_buffers: remove the row
      FAIL  clocks       14 of 16 items passed, 5021 s
              fail slew/func/TT: 121.36 ps (at most 60), g_station[6].u_service_station/core_srch_valid$_SDFF_PN0_/CLK; 9 of 5119 pins over
              fail slew/shift/TT: 121.36 ps (at most 60), g_station[6].u_service_station/core_srch_valid$_SDFF_PN0_/CLK; 9 of 5119 pins over
      OPEN  record       10 of 17 items passed, 0 s
      figures: bench_segment_cycles=65536 bench_pass_cycles=46 synth_cells=28071 die_area_um2=1.9993e+05 core_area_um2=1.9585e+05 cell_area_um2=4871.1 wire_length_um=3.5009e+05 power_mw=99.13 period_ns=1.0016 setup_slack_ns=0.005452 hold_slack_ns=0.000682 timed_endpoints=28790 exceptions=9 excepted_endpoints=4984 max_delays_ns=3.0048
      SIGNOFF FAIL grasmere_sts (not signed off): 27 passed; failed: clocks, electrical; open: record; not applicable: frozen, antenna, rebuilt, faults

  Every other check passed: lock, size, structure, design (14 of 14), equiv, bench (13 of
  13), coverage, gatesim, mutants, rtl, placement, grid, power, crossings (6 of 6), lvs, ir
  (VDD 0.66%, VSS 0.67% worst drop, at the ``g_ram[2]`` buffer SRAM), macros (15 of 15),
  parasitics, slack (36 of 36: setup +5.5 ps at SS and hold +0.7 ps at FF in ``func``, +407.7
  ps and +0.7 ps in ``shift``), corners, exceptions, constrained, sdc, drc (410 of 2,048
  windows), routing, levels and goals (3 of 3, die 199,930 um2 against 204,000). ``port_buffers``
  itself now passes, so the row came out of the pending list. ``record`` compared with the first
  pass's figures (e6fad8d) and was open under its row. ``make signoff`` ended ``11 passed, 2
  failed`` (the top's whole run and flat timing), 4 hours 19 minutes after it started.

The clock slew at TT comes from the clock-tree stage. On the final database station 6's
``core_srch_valid`` register sits at (341.9, 124.2) um and takes its clock from the leaf buffer
``clkbuf_edge_6_0_0_0_0`` (BUFx4) at (440.2, 122.0) um, 100.5 um away, which also clocks seven
``core_rd_data`` registers within 17 um of it; station 7's ``core_srch_valid`` is 83.5 um from
its leaf in the same way. A small tree halves its registers along the longer side down to a
fixed depth (groups of about 12), and puts each leaf at its group's centroid, so an outlying
register shares the leaf of the nearest group however far it lies; no stage checks the clock
slew at TT. The first pass's whole run (e6fad8d),
built before the small trees, passed ``clocks``.

Hand-off views of the release build (``make views views-compare THREADS=2 VIEWS_TILE_STAGE=
VIEWS_TOP_STAGE=``, after the run, 23 minutes, no error): every view of both levels in
``build/views``, and each model against its own layout at SS, TT and FF with the same lines
as at dfb3f07, among them::

    Model arcs: grasmere_sts model ss against grasmere_sts own ss
    Model arcs: input  axi_clk late    56 arcs,   -8.68 to   -3.97 ps, largest -8.68 at s_axi_awaddr[3]
    Model arcs: output clk     early   51 arcs,   +5.30 to  +25.33 ps, largest +25.33 at res_valid
    Model arcs: output clk     late    51 arcs,  -10.02 to   -0.28 ps, largest -10.02 at res_data[39]

The routed pictures made from the release databases (``make top-route-picture`` and ``make
tile-route-picture``) equal ``runs/grasmere_sts_route.png`` and ``runs/sts_tile_route.png``
byte for byte.

``signoff run signoff/grasmere_sts.toml --release -j 8`` on the release build, after the run
and with the pending list as it stood after it (``port_buffers`` and ``make_signoff_clean``
out, ``grasmere_sts:clocks:slew/*/TT`` in), 5,839 s::

    PASS  electrical   13 of 13 items passed, 3933 s
    FAIL  clocks       14 of 16 items passed, 4806 s
            fail slew/func/TT: 121.36 ps (at most 60), g_station[6].u_service_station/core_srch_valid$_SDFF_PN0_/CLK; 9 of 5119 pins over [open: ...]
    FAIL  record       10 of 17 items passed, 0 s
    SIGNOFF FAIL grasmere_sts (not signed off): 28 passed; failed: clocks, record; not applicable: frozen, antenna, rebuilt, faults

Under ``--release`` nothing may be open, so the two listed misses fail; every other check
passed, DRC on 410 of the die's 2,048 windows and LVS by tracing the metal to the cells' pins
(the tiles traced to their pins only), as the tool notes.

Causes of the two flat misses, read on the release build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both read in a flat session at SS in ``func`` on the release build's final netlists and
extracted wires (``scripts/flat_timing.tcl`` up to its constraints, then the reports below).

``scan_en`` (-2.7 ps). The worst path, to ``u_axi_regs.held_data[26]``'s ``SE`` pin::

    500.0 2061.7 ^ input external delay
     27.9 2091.1 ^ hold7820/Y (BUFx2_ASAP7_75t_R)
     31.6 2122.8 ^ input60/Y (BUFx12_ASAP7_75t_R)
    143.8 2266.8 ^ hold10452/Y (BUFx2_ASAP7_75t_R)    31 loads, 38.9 fF, slew 309.0 ps
    113.3 2382.8 ^ place7214/Y (BUFx3_ASAP7_75t_L)    34 loads, 40.0 fF
     17.5 2400.3 ^ u_axi_regs.held_data[26]$_DFFE_PP_/SE          slack -2.7 ps

``hold10452`` is not in the clock-tree stage's database and is in the ECO round's: the round's
hold repair (20 ps margin) put a BUFx2 at the trunk of the ``scan_en`` tree, where it drives 31
loads with a 309 ps edge against the 320 ps limit. The round runs ``repair_design`` before its
timing repairs and not after them, so nothing mended the edge. The fix belongs in the ECO round
(a slew and capacitance repair after the hold repair, or hold buffers kept off a net with that
many loads); it is not in the flow yet.

Boundary arrivals (review finding R7, 33.6 ps). The tile's windows hold for an ideal edge at
its ``clk`` pin. The tile alone, timed with a transition set on ``clk``, shows every register
later by nearly the same amount (minimum, mean and maximum within 0.1 ps of each other)::

    transition at clk, ps        0    10    20    30    40    50    60    80   100   120
    registers later at SS, ps  0.0   3.0   6.1   9.1  11.3  13.4  15.5  19.0  21.9  24.7
    registers later at FF, ps  0.0   2.4   4.2   5.9   7.1   8.2   9.4  11.2  12.5  13.9

In the flat session the tiles' clock roots see 34 to 39 ps edges at SS (tiles 4 to 7, behind
the ECO round's delay buffers, 38 to 39 ps), and ``srch_mag[20]``'s register comes 197.5 ps
(tile 0) to 198.6 ps (tile 4) after the tile's root buffer input, where the window says 192.0
ps. So about 6 ps of the roughly 10 ps by which the windows and flat timing disagree come from
the edge at the tile's clock pin; the rest was not traced. Tile 0's miss (station 0 launching
about 32 ps before the tile's registers capture) is on the same side: the tile's registers come
later than the windows place them.

Trial: the tile pin's edge in the windows (not adopted)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In a checkout of its own on a copy of the release tile, one top build tried three changes
together: the tile's boundary stage wrote the table above into its window files; the top's
clock-tree stage and ECO round added, at each tile clock pin, the delay that the pin's measured
edge adds inside the tile (to the windows, to the evening of the tile pins and to the tile flops'
mean); the ECO round put its delay buffers beside the pin they delay instead of at the net's
driver; and the ``func`` SDC bounded ``scan_en`` into the ``axi_clk`` flops by one ``axi_clk``
period (``set_max_delay -ignore_clock_latency 2003.2``) instead of timing it against the next
``clk`` edge.

- Clock tree: the edges at the tile pins were 24 to 32 ps at SS, adding 7.2 to 9.5 ps inside
  the tiles; after its delays 0 of 1,074 boundary registers were outside their windows (3 at
  the release build, by up to 4.0 ps).
- Global route: -59.6 ps setup at SS (-1,832 ps in all), against -43.6 ps, all on ``res_ready``
  into the result stream.
- ECO round: with the edges counted it evened the tiles differently (tiles 2 and 3 got a
  delay buffer), and it moved 20 late registers one level up their trees, among them the
  ``core_srch_valid`` registers of stations 6 and 7, which sit far from their stations. It
  reckoned +20.7 ps and +20.0 ps after its repairs and 6 of 1,074 registers outside by up to
  2.1 ps.
- Final stage: **-6.9 ps setup at SS** (station 2 into ``u_path_select``) and **-31.5 ps hold
  at FF** (into those two ``core_srch_valid`` registers): the moved registers' new clock
  connections have no wires until the final stage, whose extraction left 51.5 ps less hold
  slack than the round had reckoned (flat: those registers at 591.8 and 602.7 ps, where their
  windows ended near 560 ps).
- Flat at SS in ``func``: setup -6.9 ps, and no ``scan_en`` path among the worst (the bound
  left them +459 ps); insertion 602.7 ps and skew 117.4 ps, both over their limits, at those
  two registers; boundary 57.0 ps (tile 7 ``srch_valid``), and 32.9 ps between tiles 1 and 2.

The trial made the top worse, so none of it is in the flow. What it shows: counting the edge
moves the windows by 7 to 10 ps at the clock-tree stage, as expected; the ECO round's late moves
need their new wires estimated before they are judged; the evening of the tile pins with
buffers of 24 to 38 ps cannot make the tiles' registers meet within a few ps; and the
``scan_en`` bound takes that path off the flat setup report. A next attempt would count the
edge in the clock-tree stage only, build the tile pins' tree so that no ECO delay buffer is
needed at a tile pin, and keep late moves out of the ECO round.

Trial: a slew repair after the ECO round's hold repair (no effect)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On a copy of the release build up to detailed route, the ECO round ran with ``repair_design
-slew_margin 10 -cap_margin 10``, a second hold repair and a second ``repair_design`` after its
hold repair. The round's figures after its repairs were those of the release (+20.2 ps setup,
+20.0 ps hold, 3,184 hold buffers, 36,032 cells): both slew repairs found one violation and
changed nothing, and each printed ``EST-0027: no estimated parasitics. Using wire load
models``. The hold buffers' output nets are new in the round and have no wires until the final
stage, so the round sees ``hold10452``'s 31 loads as pin capacitance only. The run was stopped
before its routing, since its database would have equalled the release's. A fix has to give
the round's new nets estimated wires before it judges slew (a global route of the changed nets
with its estimates), or keep hold buffers off nets with that many loads.

A leaf of its own for an outlying boundary register (in the flow, judged at global route)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For the clock slew at TT, the clock-tree stage now gives every register that lies more than
30 um from its small tree's leaf a BUFx4 leaf of its own beside it, fed from the net that feeds
its group's leaf (``flow/grasmere_sts/cts.tcl``). A session of its own on the release build's
final database and extraction, at TT, read the same clock slews as the whole run: 9 register
clock pins over 60 ps, 121.4 ps at station 6's ``core_srch_valid``, 70.3 ps at station 7's, and
67.9 to 68.2 ps at the seven registers that share station 6's leaf, whose branch the outlier
lengthened. On a copy of the release build up to placement:

- Clock tree, 599 s: 11 registers got a leaf of their own, between 31.4 and 100.4 um from
  their group's leaf (station 6's ``core_srch_valid`` at 100.4 um, station 7's at 83.3 um, the
  feeder's ``west_i[0..2]`` and ``west_valid`` at 33.1 to 55.4 um, and five station 0 and 1
  registers). Tile 6's registers gained room (40.6 ps against 27.5 ps), and after the delays
  0 of 1,074 boundary registers were outside their windows (3 at the release build). The stage
  ended at +9.9 ps setup and +10.3 ps hold, as at the release build.
- Global route, 1,121 s: -43.4 ps setup at SS (-891.1 ps in all) and +11.9 ps hold at FF,
  against -43.6 ps (-829.4 ps) and +11.9 ps at the release build, on the same ``res_ready``
  paths that the ECO round mends.
- Detailed route was killed by the machine's memory limit at 80% of its first iteration, while
  the top's ``--release`` run shared the machine, so the change has no routed, extracted or
  signed-off figure yet. Placement estimates cannot show the miss: on the release build's
  clock-tree database they read at most 34.9 ps at TT.

Judged at global route the change costs nothing, and it takes away the cause of the 121.4 ps
edge, so it is in the flow for the next ``make signoff``; the pending row stays until a whole
run on a build with it passes ``clocks``.
