Grasmere-STS integration notes
==============================

Grasmere-STS is delivered as one ASAP7 hard macro, ``grasmere_sts``, of 632.34 x 316.17 um with
its long side east-west. The chip carries two copies, one for each receive chain. Each copy has
its own clocks, resets, register port and scan chains, and the two copies share nothing inside.
Samples, polarities and the template enter on the west edge, results leave on the east edge,
and the register port, clocks, resets and scan are on the north edge. What each port does is
specified in Grasmere-STS interface.

``make views`` writes the views that you take into ``build/views/grasmere_sts``.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - File
     - Contents
   * - ``grasmere_sts.gds``
     - Layout of the top with its eight tiles. The SRAM cells are empty, because the kit ships
       the fakeram macros as abstracts only
   * - ``grasmere_sts.lef``
     - Outline, signal pins, the M9 power pins, and obstructions on M1 to M7 over the whole die
       and on the M8 and M9 straps
   * - ``grasmere_sts_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - Timing model of the whole macro at each corner
   * - ``grasmere_sts.v``, ``grasmere_sts.spef``
     - Final netlist of the top and its extracted parasitics (one SPEF, because the kit's
       extraction rules have one corner). The tiles are in ``build/views/sts_tile``
   * - ``grasmere_sts_func_ss.sdc`` and so on
     - Stand-alone constraints of each mode (``func``, ``shift``) at each corner (``ss``,
       ``tt``, ``ff``), for reading with that corner's model or netlist only

The figures come from ``make signoff`` at eaeb217 on the layout of 60a3538 and the RTL of
3a250db, and from ``make views`` and ``make views-compare`` on that build (runs/closure.rst,
"``make signoff`` on the layout of 60a3538"), except where a sentence names another build.
The macro passes sign-off at both levels, and misses the insertion delay limit in flat timing
over both levels (read *Estimates and open items* below).

Placement
---------

The pins and the power straps decide the orientations in which you can place a copy. The pins
on the west and east edges are on M4, which runs east-west, and those on the north edge on M5,
which runs north-south. The power pins are M9 straps running north-south. The LEF's origin is
the south-west corner.

.. list-table:: Orientations, with the copy's origin on the 0.432 x 2.16 um grid
   :header-rows: 1
   :widths: 15 35 30 20

   * - Orientation
     - Signal pins
     - M9 power pins
     - Use
   * - R0
     - On the M4 and M5 tracks
     - VSS west of VDD, first VSS strap at x = 5.36 um
     - Yes
   * - MY
     - On the M4 and M5 tracks, with the data edges swapped
     - VDD west of VSS, first VDD strap at x = 18.58 um from the new west edge
     - Yes
   * - MX, R180
     - West and east pins off the M4 tracks, because the die height (316.17 um) is not
       a multiple of the 0.048 um track pitch
     - As in R0 (MX) or in MY (R180)
     - Not recommended
   * - R90, R270, MXR90, MYR90
     - M4 pins on the north and south edges, across the M4 direction
     - East-west, so that a Pad-layer strap would have to run north-south to cross them
     - Not recommended

The 0.432 x 2.16 um grid is the one on which the top places its own tiles and SRAMs
(``flow/grasmere_sts/floorplan.tcl``). It is a common multiple of the site (0.054 x 0.27 um) and
of the M4 and M5 track pitch (0.048 um), so that the pins land on the tracks. The macro itself
was built and checked in R0 only.

Keep a halo of at least 2 um free of your cells around each copy, as the top does around its own
macros (``macro_halo_um`` in ``flow/grasmere_sts/settings.json``). On an edge with pins, add the
channel that your router needs to reach them. No other spacing between the two copies follows
from the macro. Where your M9 straps continue those of the macro and both copies have the same
orientation, place the copies so that their origins differ in x by a multiple of 21.6 um, so
that one M9 grid lands on the straps of both. Side by side, a step of 648.0 um leaves 15.66 um
between the copies, and one of 669.6 um leaves 37.26 um.

Pins
----

Every signal pin is a shape 0.024 um wide and 0.144 um deep at the die edge, and the pins of a
group are 1.92 um apart (40 tracks). Positions are pin centres from the LEF, in um from the
south-west corner. Buses are written high bit first but placed bit 0 first, so ``smp_i[0]`` is
the northernmost bit of ``smp_i`` and ``s_axi_wdata[0]`` the westernmost of ``s_axi_wdata``.
``flow/grasmere_sts/floorplan.tcl`` places the pins, and ``flow/common/pins.tcl`` gives their
shape.

.. list-table::
   :header-rows: 1
   :widths: 12 8 8 22 50

   * - Edge
     - Layer
     - Pins
     - Position
     - Ports, in order
   * - West
     - M4
     - 53
     - y = 120.108 to 20.268
     - North to south: ``smp_valid``, ``smp_start``, ``smp_seg[1:0]``, ``smp_i[7:0]``,
       ``smp_q[7:0]``, ``pol_valid``, ``pol_ready``, ``pol_first``, ``pol_seg[1:0]``,
       ``pol_sign``, ``tpl_valid``, ``tpl_ready``, ``tpl_last``, ``tpl_i[11:0]``, ``tpl_q[11:0]``
   * - East
     - M4
     - 44
     - y = 101.484 to 18.924
     - North to south: ``res_valid``, ``res_ready``, ``res_last``, ``res_report``,
       ``res_data[39:0]``
   * - North, above tile 0
     - M5
     - 6
     - x = 66.108 to 75.708
     - West to east: ``scan_in[0]`` to ``scan_in[4]``, ``scan_out[4]``
   * - North, centre
     - M5
     - 106
     - x = 215.388 to 416.988
     - West to east: ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[7:0]``,
       ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wstrb[3:0]``, ``s_axi_wdata[31:0]``,
       ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``, ``scan_in[6]``,
       ``scan_out[6]``, ``scan_en``, ``axi_rst_n``, ``axi_clk`` (x = 322.908), ``clk``
       (x = 324.828), ``rst_n``, ``irq``, ``s_axi_arvalid``, ``s_axi_arready``,
       ``s_axi_araddr[7:0]``, ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rresp[1:0]``,
       ``s_axi_rdata[31:0]``
   * - North, above tile 7
     - M5
     - 6
     - x = 555.996 to 565.596
     - West to east: ``scan_in[5]``, ``scan_out[5]``, ``scan_out[0]`` to ``scan_out[3]``
   * - South
     -
     - 0
     -
     -
   * - Top surface
     - M9
     - 2
     - 29 straps each
     - ``VDD``, ``VSS`` (see *Power*)

Power
-----

``VDD`` and ``VSS`` are the M9 straps of the macro's M8 and M9 mesh. Each strap is 1.6 um wide
and runs from y = 2.151 to 314.019 um. The VSS straps start at x = 5.36 um and the VDD straps at
x = 7.36 um, 29 of each on a 21.6 um pitch (``flow/grasmere_sts/pdn.tcl``). You can connect to
them from above, with V9 cuts from straps on the Pad layer that cross the copy east-west (the LEF
has no obstruction on that layer), or with M9 straps of your own that continue them in line
beyond the north and south edges. Any M9 strap of yours over a copy must lie on a strap of its
own net, and for the second way the 21.6 um step between copies under *Placement* applies.

The static IR drop is at most 3% per rail, counted from the M9 pins. It is shared as 1% inside a
tile, from its M6 pins, and 2% in the top's grid. The drop of your grid up to the M9 pins comes
on top of the macro's own.

.. list-table:: Power and IR drop of one copy (estimates)
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Value
     - Run
   * - Power on the workload, TT (0.7 V)
     - 99.12 mW, about 142 mA
     - ``signoff run signoff/grasmere_sts.toml``
   * - IR drop in the top's grid, worst rail (VSS; VDD 0.68%), against 2%
     - 0.70%
     - as above
   * - IR drop inside a tile, worst rail (VDD; VSS 0.21%), against 1%
     - 0.23%
     - ``signoff run signoff/sts_tile.toml``
   * - Both levels, at most, against 3%
     - 0.93%
     - sum of the two rows above

The power counts each tile with its own run's 5.244 mW and each SRAM by its typical view and the
load that the requirements give (2.0 mW for each ``fakeram_256x64``, 1.0 mW for the
``fakeram7_256x32``), because the SRAMs have no other views. The drop of 0.93% is the sum of the
worst drops of the two levels, which need not fall on the same cell. Two copies draw about
198 mW.

Routing over the macro
----------------------

The macro routes its signals on M1 to M7, and the LEF obstructs M1 to M7 over the whole die. On M8
and M9 it obstructs the strap pairs only: each VSS and VDD pair with its gap is 3.6 um wide on the
21.6 um pitch, and leaves 18.0 um free between pairs. The M8 pairs run east-west from x = 3.888 to
620.672 um at y = 5.36 um plus multiples of 21.6 um, up to the pair at y = 307.76 um (the LEF that
``make views`` wrote). Your signal wires can cross a copy on M8 and M9 in these gaps, but they
cannot reach down to M7. Coupling between such wires and the macro's M7 wires is in neither the
macro's SPEF nor its models, and no run checked such a crossing.

Clocks
------

Drive ``clk`` at 998.4 MHz and ``axi_clk`` at 499.2 MHz from one source. ``axi_clk`` must be
synchronous to ``clk``, with each of its rising edges on a rising edge of ``clk`` (every other
one). The macro has no synchronizer between the two domains. Its register block and core
exchange data on paths that were timed with both pins switching together, so any difference
that your tree leaves between the two pins comes off the slack of those paths. Flat timing over
the top and its tiles (``make flat-timing``, ``func`` mode) gives their worst slack after the
30 ps setup and 8 ps hold uncertainty:

.. list-table:: Worst slack of the paths between ``clk`` and ``axi_clk`` (ps)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Corner
     - ``clk`` to ``axi_clk``, setup
     - ``clk`` to ``axi_clk``, hold
     - ``axi_clk`` to ``clk``, setup
     - ``axi_clk`` to ``clk``, hold
   * - SS
     - 590.0
     - 42.1
     - 460.3
     - 128.4
   * - FF
     - 760.6
     - 23.3
     - 706.7
     - 50.2

A later ``axi_clk`` eats the hold slack of paths into ``axi_clk`` and the setup slack of paths out
of it; an earlier one the reverse. So ``axi_clk`` may reach its pin at most 42.1 ps after ``clk``
at SS and 23.3 ps at FF, and at most 128.4 ps before it at SS and 50.2 ps at FF. Keep the two pins
of a copy within 23.3 ps late and 50.2 ps early of each other (``axi_clk`` against ``clk``), the
smaller figures of SS and FF; TT was not run. The worst slack of the macro over every path, mode
and corner is +25.1 ps for setup (SS) and +4.0 ps for hold (FF) (``signoff run
signoff/grasmere_sts.toml`` in that ``make signoff``). In scan shift both clocks run at 100 MHz,
in phase.

Nothing in the macro assumes a relation between the clocks of the two copies. Give each copy its
own branch to its ``clk`` and ``axi_clk`` pins, which sit 1.92 um apart. Where your logic moves
data between the two copies, time that path yourself against each copy's own pin arrival.

The macro's limits are 595 ps from either clock pin to any flop at SS with 5% OCV, and 100 ps of
skew. At the late clock arrival with the 5% derate, this build's latest ``clk`` flop is at 601.6
ps at SS, over the limit (see *Estimates and open items*), and its skew is 84.8 ps.
``axi_clk`` reaches 555.9 ps with 9.9 ps of skew. The table below gives the latencies. The port
budgets count from the mean clock arrival at the macro's registers, so your flops that launch into
a copy and capture from it should be clocked later than the copy's pins by that mean arrival.
Treat each clock pin as a sink with the latency below.

.. list-table:: Clock latency from the pin to the macro's registers (ps)
   :header-rows: 1
   :widths: 12 14 24 25 25

   * - Corner
     - Clock
     - Reference register, late / early
     - All flops at their late arrival, earliest to latest
     - Run
   * - SS
     - ``clk``
     - 541.4 / 476.5
     - 516.8 to 601.6
     - ``make views``; ``make flat-timing``
   * - SS
     - ``axi_clk``
     - 551.0 / 486.8
     - 546.0 to 555.9
     - as above
   * - TT
     - ``clk``
     - 408.0 / 359.0
     - not run
     - ``make views``
   * - TT
     - ``axi_clk``
     - 406.8 / 360.2
     - not run
     - ``make views``
   * - FF
     - ``clk``
     - 331.9 / 293.7
     - 314.5 to 387.4
     - ``make views``; ``make flat-timing``
   * - FF
     - ``axi_clk``
     - 321.4 / 285.0
     - 316.6 to 325.5
     - as above

The reference register is the one nearest the mean arrival, as sign-off picks it: the mean of the
top's own registers, since sign-off times the top with the tiles' models. Its late and early
arrivals are those that the stand-alone SDCs add to the budgets. The mean lies between them, about
509 ps for ``clk`` at SS. Over the registers of both levels the mean is later, so flat timing
over both levels (``make flat-timing``) also counts the budgets from the register nearest the
mean of the top's own registers. Set this latency on the pins by hand. The Liberty models also give each clock pin a clock-tree latency
(``clk`` at SS: 446.5 ps minimum and 538.9 ps maximum on the rising edge), taken over every
register of the macro rather than at the reference register, so they do not give the figures that
the budgets count from.

Port budgets
------------

These are the specification's limits (Grasmere-STS specification, *Timing budgets*), locked for
sign-off in ``signoff/grasmere_sts.limits.toml``. A figure is the delay outside the macro,
counted from the clock edge at the macro's registers (their mean arrival). The minimum delay is
0 on every port, and the macro is timed with a ``BUFx4_ASAP7_75t_R`` driving each input and
5 fF on each output.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Ports
     - Clock
     - Input
     - Output
   * - Samples, ``smp_*``
     - ``clk``
     - 400 ps
     -
   * - Polarities, ``pol_*``
     - ``clk``
     - 500 ps
     - 450 ps
   * - Template, ``tpl_*``
     - ``clk``
     - 450 ps
     - 450 ps
   * - Results, ``res_*``
     - ``clk``
     - 450 ps
     - 450 ps
   * - AXI4-Lite, ``s_axi_*`` and ``irq``
     - ``axi_clk``
     - 1,000 ps
     - 1,000 ps
   * - Scan, ``func`` mode
     - ``clk``
     - 500 ps
     - 450 ps
   * - Every port, ``shift`` mode (10 ns clocks)
     - both
     - 2 ns
     - 2 ns

The stand-alone SDCs give these budgets as plain numbers counted from the edge at the pins: the
budget plus the late arrival of the reference register for ``-max`` and the early one for
``-min``, each measured at the file's own corner. Read ``grasmere_sts_func_ss.sdc`` with the SS
model, ``grasmere_sts_func_ff.sdc`` with the FF model, and so on. At its own corner each file
gave the same worst port slack as the mode's own SDC, within 0.006 ps, on the build of e0d235d
(runs/handoff_views.rst); that comparison was not run again on this build.
The resets are bounded to one period of their domain's clock from the pin to the first
synchronizer stage (``set_max_delay -ignore_clock_latency``), and their hold is not checked.
In ``func``, ``scan_en`` has no setup check against ``clk``, and into the ``axi_clk`` flops it is
bounded in the same way by one ``axi_clk`` period from the pin; its hold is checked.

The models are close to the layout except for the earliest clock-to-output. A model holds one
arc for each output, taken from its latest path, so hold on a path that your flops capture
from the macro is optimistic by up to 26.0 ps at SS (``res_valid``), 19.3 ps at TT and
15.0 ps at FF (``res_data[33]``). The latest clock-to-output is up to 9.9 ps optimistic at SS,
10.5 ps at TT and 11.0 ps at FF (``res_data[39]``), and input setup up to 8.9 ps at SS
(``s_axi_awaddr[2]``), 5.0 ps at TT (``s_axi_wdata[4]``) and 3.1 ps at FF (``s_axi_wdata[6]``)
(``make views-compare`` on this build). Leave that margin on those
paths, or time them flat on the netlist and SPEF.

Resets
------

``rst_n`` (core) and ``axi_rst_n`` (AXI) are active low and asynchronous at the pins. Each
passes through a two-stage synchronizer of plain flops in its own domain, which samples the pin
on every rising edge, so it acts two to three cycles of that clock after the pin changes, in
both directions. The clock must run during the reset. A pulse that contains no rising edge of
its clock is missed, and one that contains at least one is a full reset. The shortest resets
that the testbench applies are those at power-up, 16 ``clk`` cycles (8 ``axi_clk`` cycles), and
shorter ones were not tested. You can reset either domain alone while the other keeps running,
and you can release the two in either order. Hold ``scan_en`` at 0 in functional mode.

To reset the core alone:

1. Keep ``clk`` running and drive ``rst_n`` low. Two to three cycles later the segment being
   filled, replayed or cancelled is dropped without a result or an error, and ``pol_ready``,
   ``tpl_ready`` and ``res_valid`` go low. STATUS, COUNTS and MAX_PASS read as zero. The AXI
   port keeps answering, and the configuration registers keep their values.
2. Drive ``rst_n`` high. Every tile clears its entries, while ``pol_ready``, ``tpl_ready`` and
   ``res_valid`` stay low from the edge at which the reset acts. Samples are taken again from the eighth ``clk`` edge after ``rst_n``
   rises, and earlier ones may be lost. ``tpl_ready`` rises by the ninth.
3. Start the next segment with ``smp_start``. The macro discards polarities until one with
   ``pol_first`` and the segment's ``pol_seg``, and the sequence numbers start again from 0.
   Your polarity source may then still hold the polarities of at most three older segments.
4. Send a complete template (256 taps, ending with ``tpl_last``) before the segment's
   cancellation is due. Start the load once ``tpl_ready`` has been low after the reset. The
   template counts as missing after a core reset and at power-up, a
   load of fewer than 256 taps does not complete it, and the cancellation waits for a complete
   load.

To reset the AXI domain alone:

1. Keep ``axi_clk`` running and drive ``axi_rst_n`` low. Two to three ``axi_clk`` cycles later
   every ready and valid output of the AXI port is low, ``irq`` is low, and the configuration
   registers return to their reset values. No AXI handshake completes during the reset, so
   reset your AXI master or interconnect with it. STATUS belongs to the core and is kept, and a
   segment already started finishes with the configuration that it latched.
2. Drive ``axi_rst_n`` high. Two to three ``axi_clk`` cycles later the port leaves the reset,
   and an access in its first cycle is served. Offer no access until then. An access offered
   earlier can be taken and lost.
3. Where the reset values do not suit you, write CONFIG, THRESHOLD, GAIN and IRQ_ENABLE again
   before the next ``smp_start``, because a segment takes the configuration that stands at its
   start.

Each copy must have its own ``rst_n`` and ``axi_rst_n``, so that you can reset one receive chain
without stopping the other. Grasmere-STS interface, section *Clocks and resets*, gives what each
reset does at the ports.

Scan
----

``scan_en`` high selects shift in every chain and forces every clock gate open. Shift runs at
100 MHz on both clocks, with budgets of 2 ns at every port (``shift`` mode). The scan flops have
only an inverted output, so the data inverts at every flop. The table gives whether each chain
inverts from its ``scan_in`` to its ``scan_out``.

.. list-table:: Scan chains (``make top-scan``)
   :header-rows: 1
   :widths: 10 20 20 12 13 25

   * - Chain
     - ``scan_in`` pin
     - ``scan_out`` pin
     - Clock
     - Flops
     - Path, end to end
   * - 0
     - above tile 0
     - above tile 7
     - ``clk``
     - 5,449
     - a top head flop, then tiles 0 to 7, 681 each, inverting
   * - 1
     - above tile 0
     - above tile 7
     - ``clk``
     - 5,449
     - a top head flop, then tiles 0 to 7, 681 each, inverting
   * - 2
     - above tile 0
     - above tile 7
     - ``clk``
     - 5,449
     - a top head flop, then tiles 0 to 7, 681 each, inverting
   * - 3
     - above tile 0
     - above tile 7
     - ``clk``
     - 5,457
     - a top head flop, then tiles 0 to 7, 682 each, inverting
   * - 4
     - above tile 0
     - above tile 0
     - ``clk``
     - 2,501
     - top's own flops, inverting
   * - 5
     - above tile 7
     - above tile 7
     - ``clk``
     - 2,501
     - top's own flops, inverting
   * - 6
     - centre
     - centre
     - ``axi_clk``
     - 151
     - top's own flops, inverting

The chains hold 26,957 flops in all, and a full load takes 5,457 shift cycles, 54.6 us at
100 MHz. No chain ends on a synchronizer's first stage. Each of chains 0 to 3 starts at one of
the top's own flops, which the stitching took out of chains 4 and 5. Lengths and polarities
follow the stitching of each build, so take them from the ``make top-scan`` report of the build
that you receive. Every ``scan_out`` port is driven by a buffer of its own (``make top-check``:
"scan output buffers: 7 ports, each driven by a buffer of its own"), and the scan flush of every
chain passed (``make top-scan``). Keep each port's load near the 5 fF that the macro is timed
with.

Estimates and open items
------------------------

The SRAMs (``fakeram_256x64`` and ``fakeram7_256x32``) have only typical views. Their timing at
SS and FF is the typical view derated by 10%, and their power is the fixed load above. Every
figure that rests on these views is an estimate: the macro's setup and hold slack on SRAM
paths, its power and its IR drop. No port reaches an SRAM without a register, so no arc of the
Liberty models rests on them.

In this build's ``make signoff`` the tile's whole run ended ``SIGNOFF PASS sts_tile: 28 passed``
and the top's ended ``SIGNOFF PASS grasmere_sts: 30 passed``. The port register skew is 36.3 ps
at SS against 50.1 ps (5% of the period), and every port path met its budget. Flat timing over
both levels (``make flat-timing``) passed at FF in both modes and at SS in ``shift``, and failed
at SS in ``func`` on the insertion delay alone: at the late arrival with the 5% derate the latest
``clk`` flop (``u_feeder.window_sign[12]``) is at 601.6 ps against 595 ps, and the 56 flops over
the limit are feeder registers behind one branch buffer of the top's register tree. The skew is 84.8 ps
against 100 ps, for ``clk`` alone and for the two clocks together. The tiles' flops are clocked
up to about 551 ps after the pin midway at SS, because the top registers that exchange data
with them must be clocked alike (review finding R7), and the top's own registers then spread
from 516.8 to 601.6 ps at the late arrival around them. Setup over both levels is +20.0 ps at
SS, and every pair of the R7 boundary report is within 25.0 ps at SS and 18.8 ps at FF.

These were not run: a chip with two copies (placement, routing, DRC, LVS, timing or IR drop
with your grid), any orientation other than R0, a connection to the M9 straps from the Pad
layer, wires over the macro on M8 and M9, a clock tree tool reading the models, sign-off on the
views, and flat timing at TT.
