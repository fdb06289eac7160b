Top: sign-off run and the project's checks over both levels
============================================================

Rebuild on this machine (e6fad8d)
----------------------------------

The figures in this section come from the top rebuilt from an empty ``build/`` on this machine
(runs/clean_rebuild.rst): routed at 35a316e, mended by the first two ECO rounds at dbbfaef and by
the third (``make top-eco-boundary``), fill and GDS at e6fad8d, on the tile's views from before
the tile's repair stage, and merged with the repaired tile's GDS. Sign-off and flat timing read
the repaired tile's views and netlist. Paths through the SRAMs rest on their typical-only timing
views and are estimates. The earlier machine's figures follow in the sections after this one.

Whole sign-off run (``signoff run signoff/grasmere_sts.toml -j 10 --record``)
    Started at the GDS's end, beside the project's own checks and a CI run; elapsed seconds as the
    run printed them:

    .. list-table::
       :header-rows: 1

       * - Result
         - Checks
       * - PASS
         - lock, size, structure (7 of 7), design (14 of 14), equiv (6 of 6), bench (13 of 13),
           coverage, gatesim (18 of 18), crossings (4 of 4), rtl (6 of 6), placement (4 of 4) and
           mutants within 732 s; lvs (7 of 7) at 3,746 s; grid (7 of 7) at 4,774 s; parasitics,
           slack (36 of 36) and corners (11 of 11) at 5,150 s; constrained, clocks (16 of 16),
           exceptions and sdc (21 of 21) at 6,103 s; power (4 of 4) at 6,448 s; drc (3 of 3, 385
           windows, first judged by the deck on this top) at 6,582 s; ir (2 of 2; VDD 0.72% worst
           drop) at 8,305 s
       * - FAIL
         - electrical, 12 of 13: ``port_buffers``: ``scan_out[5]`` and ``scan_out[6]`` meet logic
           with no buffer between. Each is the ``QN`` net of its chain's last flop, which also
           drives functional logic (``6_final.v``: ``assign scan_out[5] = _03412_``); the top's
           chain stitching gives these two ports no buffer of their own. Listed in
           ``signoff/pending`` (``top_scan_out_buffers``).
       * - N/A
         - frozen, rebuilt, antenna (the kit has no antenna rules)
       * - PASS, later in the run
         - macros (15 of 15) at 8,734 s; routing (6 of 6: 0 opens in 33,261 signal nets, 0 shorts,
           rules 0 violations) at 9,912 s; levels and goals. The routing check's strip reports
           (``build/signoff/grasmere_sts/routing/*.rpt``) hold 35 router-rule entries, 31 in
           ``tile17`` and 4 in ``tile21``, M3 and M4 end-of-line, spacing and minimum width, that
           its verdict does not count (read below).
       * - Verdict
         - ``SIGNOFF FAIL grasmere_sts (not signed off): 28 passed; failed: electrical; not
           applicable: frozen, antenna, rebuilt, faults, record``. 15 figures went to
           runs/signoff.csv, among them setup +28.4 ps, hold +10.8 ps and 98.5 mW on the
           workload (the tiles counted by their own runs' power, the SRAMs by their views:
           estimates).

    Setup and hold at every corner and mode, slew, capacitance, clocks, DRC, LVS, routing, the grid
    and IR drop pass on this top; the paths through the SRAMs are estimates, and the tiles are timed by
    their Liberty views as given.

The routing check's strip reports were read after the run. The 35 entries sit on 11 spots, each
a sliver of 0.002 to 0.036 um, all above the tile row between 118 and 214 um from the south edge:

.. list-table:: Router-rule entries in the routing check's strip reports
   :header-rows: 1

   * - Report
     - Entries
     - Layer
     - Spots (x, y in um)
     - Nets
   * - ``tile17.rpt``
     - 6 end-of-line keep-out, 2 end-of-line spacing
     - M4
     - (38.87, 182.93), (39.99, 182.93)
     - ``_17764_``, ``net6639``
   * - ``tile17-2.rpt``
     - 13 end-of-line keep-out, 4 metal spacing, 2 corner spacing
     - M3
     - x = 250.92 to 250.96 at y = 126.46, 166.11, 181.34, 213.64
     - ``_01065_``, ``_19211_``, ``net5330``, ``clknet_6_29__leaf_clk``, ``_22326_``, ``net8162``
   * - ``tile17-3.rpt``
     - 1 end-of-line keep-out, 1 minimum width
     - M3
     - (325.91, 131.97)
     - ``_03963_``, ``_08142_``
   * - ``tile17-4.rpt``
     - 2 metal spacing
     - M1
     - (403.88, 118.16)
     - ``clknet_leaf_274_clk``
   * - ``tile21-2.rpt``, ``tile21-3.rpt``
     - 2 end-of-line keep-out, 2 minimum width
     - M2 (3), M3 (1)
     - (239.36, 174.36), (251.52, 146.24), (323.43, 125.08)
     - ``_01923_``, ``_04678_``, ``net5174``, ``_08056_``

The four spots at x = 250.92 lie on one vertical line, one for each wire that crosses it, each
0.018 um wide. The check's verdict counted 0 rule violations on the same database, and the kit's
DRC deck passed over the same places (drc passed on all 385 windows). The entries are listed
here as unexplained slivers, not as faults of the layout; how the check produces them was not
examined, because sign-off's own workings are not the project's to audit.

Flat timing (``make flat-timing``)
    ``sta`` on the top's final netlist with eight copies of the repaired tile's final netlist
    (4,849,857 instances with fill), each mode at each corner in a session of its own.

    .. list-table::
       :header-rows: 1

       * - Mode, corner
         - Setup WNS
         - Hold WNS
         - ``clk`` insertion, skew
         - ``axi_clk`` insertion, skew
         - R7 boundary (limit 30 ps)
       * - ``func`` SS
         - -12.1 ps (1 endpoint)
         - +30.5 ps
         - 474.3 to 544.7 ps, 70.4 ps
         - 485.6 to 490.8 ps, 5.2 ps
         - 31.6 ps
       * - ``func`` FF
         - +190.1 ps
         - +8.9 ps
         - 288.5 to 345.7 ps, 57.3 ps
         - up to 287.0 ps, 4.1 ps
         - 26.7 ps
       * - ``shift`` SS
         - +424.4 ps
         - +30.5 ps
         - (judged in ``func``)
         - (judged in ``func``)
         - 31.6 ps
       * - ``shift`` FF
         - +645.4 ps
         - +10.7 ps
         - (judged in ``func``)
         - (judged in ``func``)
         - 26.7 ps

    Both clocks together span 70.4 ps at SS and 62.8 ps at FF (limit 100 ps). The setup miss is
    the same ``scan_in[0]`` path into tile 0's first scan flop as before, now 12.1 ps short. At SS
    19 of the 1,606 tile pins with register paths are over 30 ps (``build/checks/
    flat_func_ss_boundary.txt``): 11 of tile 0's ``west_*`` inputs from the feeder's flops
    (launched at 532.4 ps, captured at 500.8 ps), 6 of tile 6's inputs from its station
    (launched at 485.4 ps, captured at 516.3 ps) and 2 of tile 5's ``rd_i`` outputs into its
    station (launched at 514.2 ps, captured at 482.8 ps). The third ECO round had put every
    station register inside its window less a 4 ps margin on the ECO's estimate; on the
    extracted final wires some came up to 1.4 ps past the limit. The feeder's flops come too late
    for tile 0, which a delay at the top's registers cannot mend. Before the third round the worst
    pin was 36.9 ps apart at SS on the earlier machine's top.

Scan flush (``make top-scan``)
    Seven chains through 26,919 flops of both levels, 0 wrong bits. The ``rst_n`` first stage is
    flop 1 of 2,484 on chain 5 and the ``axi_rst_n`` first stage flop 146 of 151 on chain 6, each
    followed by its second stage.

Tile metrics (``make tile-metrics``) and floorplan check (``make top-check`` on the final database)
    The same figures as below but the register file's worst port slack, now 39.7 ps (service
    read port) at SS; the tile's 55.4% at the start of placement against 52% is again the one
    miss. The floorplan check on the final top: 23 passed, 0 failed.

Earlier machine (b10d604)
-------------------------

All figures from here on come from the final top of b10d604 (``make top-gds``: the routed top after
both ECO rounds, runs/top_eco.rst) on the routed tile of cb4a0b7. Paths through the SRAMs rest on
their typical-only timing views and are estimates.

Whole sign-off run (``signoff run signoff/grasmere_sts.toml -j 4``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first whole run of the top, on the final database before the ECO rounds, failed structure,
equiv, rtl and crossings for want of the configuration's [[inserted]] (scan), [[allow]] (the
word-aligned AXI address bits 1:0, and response bit 0, which OKAY and SLVERR leave at 0) and
[[crossing]] (both reset synchronizers) entries, and was ended in its DRC step when the
machine ran out of memory with a detailed route beside it. A run of the timing checks alone on
that database found the 211 ns of slew on the unbuffered ``scan_en`` enables and the 100.3 ps
of clock slew at TT on ``u_core_reset.first_stage_n``, both mended by the ECO rounds, and
hold at -18.8 ps.

The whole run on the final database after the ECO rounds gave, in its first 79 minutes:

.. list-table::
   :header-rows: 1

   * - Result
     - Checks
   * - PASS
     - lock, size, structure (7 of 7), design (14 of 14), equiv (6 of 6), bench (13 of 13),
       coverage, rtl (6 of 6), crossings (4 of 4), gatesim (18 of 18), mutants, grid (7 of 7),
       placement (4 of 4), power (4 of 4)
   * - N/A
     - frozen, rebuilt, antenna (the kit has no antenna rules)
   * - not finished
     - drc: the deck had judged 50 of the 385 windows of the top's GDS after about 20 minutes on
       four cores, which puts the whole deck at about two and a half hours; the run was stopped
       there so that the remaining checks could finish in the time left.

equiv and rtl compare with ``scan_en`` at 0, as [[inserted]] states, and leave the seven
``scan_out`` ports out. Power counts each tile with the 5.376 mW of its own run; the SRAMs'
power is what their Liberty and ``power.macro_mw`` state, so power and IR drop are estimates.

Flat timing over both levels (``make flat-timing``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``sta`` links the top's final netlist with eight copies of the tile's final netlist (4,850,814
instances with fill), reads the top's SPEF and the tile's SPEF for each copy, and times each
mode at each corner in a session of its own.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS
     - Hold WNS
     - ``clk`` insertion, skew
     - ``axi_clk`` insertion, skew
     - R7 boundary (limit 30 ps)
   * - ``func`` SS
     - -14.0 ps (1 endpoint)
     - +31.6 ps
     - 473.0 to 547.0 ps, 73.9 ps
     - 482.9 to 489.6 ps, 6.7 ps
     - 36.9 ps
   * - ``func`` FF
     - +152.2 ps
     - +7.6 ps
     - up to 342.6 ps, 54.3 ps
     - up to 286.5 ps, 5.2 ps
     - 34.1 ps
   * - ``shift`` SS
     - +426.6 ps
     - +31.6 ps
     - (judged in ``func``)
     - (judged in ``func``)
     - 36.9 ps
   * - ``shift`` FF
     - +646.5 ps
     - +9.3 ps
     - (judged in ``func``)
     - (judged in ``func``)
     - 34.1 ps

Both clocks together span 73.9 ps at SS and 61.2 ps at FF (limit 100 ps); the latest flop is
547.0 ps after the ``clk`` pin (limit 595 ps). Insertion and skew are judged in ``func`` only,
since both modes share the tree.

- The one setup miss runs from ``scan_in[0]`` to the SI pin of
  ``u_tile_0/u_service/command_amp_q[2]``, the first flop of tile 0's chain, through ten hold
  buffers that the tile's own flow put on its ``scan_in`` for the tile's -60 ps hold budget.
  The functional SDC holds ``scan_en`` at 0, so the path carries no data in ``func``; ``shift``
  meets it by 426.6 ps. The top alone, timed with the tile's view, meets setup by 14.6 ps.
- The boundary report's worst paths are tile 6's ``acf_*`` and ``rst_n`` inputs from
  ``g_station[6]``: launched at 485 ps, captured at 522 ps inside the tile. After the ECO the
  tile flops come on average 17.8 ps after the top's at SS; tile 6's pin is among the latest.
- The script's annotation check counted 13 top drivers without parasitics on its first run on
  this top: four unread address inputs, eight unused SRAM outputs and the output of a repair
  buffer, ``wire7288``, that has hung without a load on a ``clk`` branch (behind ``wire7289``)
  since the clock-tree stage. Drivers with no load have no wire to extract, so the check now
  counts only drivers whose nets have a load. Seen to fail on a bad input after that change: a
  top SPEF cut to its first 16,000 of 32,861 nets fails with "1660 tile drivers have no
  parasitics".

Scan flush on the final netlists (``make top-scan``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Verilator on the top's and the tile's final netlists: seven chains through 26,919 flops of both
levels (chains 0 to 3 through tiles 0 to 7, chains 4 and 5 on the top's ``clk`` flops, chain 6
on its ``axi_clk`` flops), 0 wrong bits. No chain ends on a synchronizer's first stage: the
``rst_n`` first stage is flop 1 of 2,484 on chain 5 and the ``axi_rst_n`` first stage flop 147
of 151 on chain 6, each followed by its second stage. 13 minutes.

Tile metrics (``make tile-metrics``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Tile SLVT 0.1% of area and of cells (limit 28%); register-file worst port slack 34.5 ps (service
read port) at SS; tile core 54.16 x 108.27 um and die 56.32 x 112.59 um (height 1.999 of width,
target 2); top channels 11.934 um (limit 12); top core 614.52 x 305.10 um and die 618.84 x
309.42 um (height 0.500 of width). The tile's 55.4% at the start of placement against 52% is the
one miss.
