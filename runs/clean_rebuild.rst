Rebuild from an empty build folder
==================================

``make signoff`` ran on a ``build/`` that began empty, on a machine with OpenROAD 26Q2 and Yosys
0.69: the tile at 20acc78, the top's stages at 35a316e, which changed only the top's route
script. The tile's sign-off and its own checks ran beside the top's build
(``scripts/signoff_all.sh``). The run had not reached the top's ECO rounds when this record was
written; its remaining stages, the top's sign-off and the checks over both levels are still to
run.

Continuous integration
----------------------

``.ci/run`` with an empty ``HOME`` and ``CI_JOBS=6``, in a checkout of 20acc78 with its own empty
``build/``: 11 of 11 steps passed in about 22 minutes (lock, model tests, vectors, four-state
simulation, the top's and the tile's function runs, the tile's flow through placement with its
gate checks, the tile's early run, the top's synthesis and early run, and the floorplan check on
a bad target file, which failed as it must).

The same ``.ci/run`` with an empty ``HOME`` and ``CI_JOBS=4`` in a checkout of 72ac4cb with its own
empty ``build/``, beside the top's sign-off run: 11 of 11 steps passed in about 36 minutes.

Tile
----

Every stage's figures equal the record through global route: 24,811 cells synthesized, 2,725
flops swapped to scan flops in four chains of 681, 681, 681 and 682, and at global route 26,289
cells with setup +8.9 ps at SS and hold +12.0 ps at FF (runs/tile_routing.rst). Detailed route
did not repeat the recorded one: the same global route on ten threads gave 12,591, 2,818, 2,505,
130, 4 and 0 markers in 116 minutes, where the record has 12,539, 2,723, 2,663, 110 and 0 in 91
minutes. The router does not repeat exactly across machines; CI ran beside it for its first 22
minutes.

.. list-table:: Tile stage times (``build/signoff_all/tile_build.log``)
   :header-rows: 1

   * - Stage
     - Seconds
   * - synthesis, floorplan with scan swap, power grid
     - 151, 38, 52
   * - global placement with chain stitching, placement, shift-mode check
     - 448, 112, 44
   * - clock tree, global route
     - 292, 285
   * - detailed route (ten threads)
     - 6,958
   * - final, GDS, views at SS, TT and FF
     - 135, 10, 55, 53, 62

The final database timed +5.1 ps setup at SS and +8.9 ps hold at FF in the flow. The whole
``signoff run signoff/sts_tile.toml -j 4`` on it (36 minutes, beside the top's placement) failed
one check::

    FAIL  electrical   7 of 13 items passed, 686 s
            fail slew/func/SS: 20 pins over; worst u_regfile/_28579_/B 0.3304 ns (at most 0.32)
            fail slew/func/FF: 28 pins over; worst u_regfile/_28579_/B 0.345 ns (at most 0.32)
    SIGNOFF FAIL sts_tile (not signed off): 25 passed; failed: electrical; not applicable: lock,
    frozen, macros, antenna, rebuilt, levels, goals, faults

``lock`` is not applicable in a checkout that has no locked copy beside it. Setup (+7.1 ps),
hold (+8.9 ps), DRC, LVS, IR drop, power, equivalence, gate simulation, coverage and mutants
passed. The tile's own checks passed on the same database: the floorplan check, the scan flush
of the four chains, the four-state simulation and the clock-tree report.

All 28 pins hang on one register file read-select net, ``u_regfile/net2149``: a BUFx10 placement
buffer drives 86 loads, 58.8 to 88.8 fF of pin and wire capacitance. On the routing of the record
it passed; on this one its wire gained a few femtofarads, and the FF corner, whose pin
capacitances are the larger, went furthest over. The flow's last slew repair runs on the global
route's estimate, so nothing after it sees the routed wire.

The repair is a new stage on the routed database, ``make tile-eco`` (``flow/sts_tile/eco.tcl``):
extraction in a session of its own, then repair of slew, capacitance and fanout on the extracted
wires with a 10% margin, setup and hold repair, legalization of the new cells only, and an
incremental route of the changed nets and their neighbours. Its first run found the same 28 pins
over (345.0 ps at FF), buffered the 2 nets over the margin, left setup at +5.1 ps and hold at
+8.9 ps, and routed again on eight threads beside the top's detailed route: 697, 431, 414, 3, 2,
2 and 0 markers in about two hours, with a 0.2 um halo of neighbour wires. The stage then
stopped before writing its database::

    [ERROR ODB-0269] Unable to open build/sts_tile/reports/u_regfile/load_slew5237_drc.rpt to write markers
    5_3_eco: FAILED after 7721 s

The routing helper shared with the top's ECO rounds (``eco_common.tcl``, now in ``flow/common``) set a
loop variable of the same name as its stage-name argument, so the report name became the last
instance's name. At the top that name had no folder in it, so the top's rounds wrote their marker
reports under an instance's name and counted them from there without an error. The loop variable
has its own name now.

The second run of ``make tile-eco`` (dd133f6) routes
with a 1 um halo. It again found the 28 pins, buffered the same 2 nets (26,291 cells, 3,452.4 um2)
and left setup at +5.1 ps and hold at +8.9 ps; 4 changed nets and 188 neighbour nets were routed
again on eight threads: 2,481 markers after the 0th iteration, 534 after the 2nd, 2 after the
5th and 0 after the 6th, 107 minutes of detailed route beside the top's first ECO round. Fill,
GDS and the three views followed; the views were written again at 043017c (75, 78 and 71 s),
whose view script reads the kit's cells through a shared procedure, and the tile's boundary
windows for the top's third ECO round were written from them (43 and 42 s). The final database timed +4.8 ps
setup at SS and +8.9 ps hold at FF in the flow. The abstract (LEF) came out byte-identical to
the one from before the stage; the Liberty views differ in 697 lines at SS, each arc by a few
tenths of a picosecond.

The whole ``signoff run signoff/sts_tile.toml -j 4 --record`` on it (34 minutes):

::

    PASS  electrical   13 of 13 items passed, 291 s
    PASS  slack        30 of 30 items passed, 293 s
    PASS  drc          3 of 3 items passed, 1912 s
    PASS  mutants      2 of 2 items passed, 2045 s
    SIGNOFF PASS sts_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels,
    goals, faults, record

The worst slew is now 278.5 ps at SS (``u_regfile/place1872/A``) and 274.9 ps at FF, against 320
ps. Setup +4.8 ps at SS, hold +8.9 ps at FF, 5.379 mW on the workload; the recorded figures are in
runs/signoff.csv. ``lock`` passed in this checkout, which has the locked copy beside it.

Top
---

The top was built on the tile's views from this rebuild, which differ from the record's by the
tile's different detailed route, so its figures differ slightly from runs/top_clock_and_route.rst.

.. list-table:: Top stages (``build/signoff_all/top_build.log``, ``build/grasmere_sts/logs``)
   :header-rows: 1

   * - Stage
     - Seconds
     - Figures
   * - synthesis, floorplan, power grid
     - 116, 32, 586
     -
   * - global placement, placement, shift-mode check
     - 796, 539, 41
     - 28,777 cells, setup +26.5 ps, hold -9.9 ps (ideal clocks)
   * - clock tree with repair
     - 981
     - 30,925 cells, setup +0.4 ps, hold +11.0 ps
   * - global route with repair
     - 2,244
     - 31,071 cells, setup -28.6 ps (TNS -351 ps), hold +12.0 ps; no overflow (the record:
       -28.3 ps, -553 ps, +12.0 ps)
   * - detailed route (ten threads)
     - 5,792
     - 9,548, 947, 410, 19 and 0 markers in 73.8 minutes (the record: 9,925, 947, 422, 20, 9 and
       0 in 66 minutes), then one antenna check: 0 net and 0 pin violations, ``router_markers
       0``

ECO rounds, final and GDS
~~~~~~~~~~~~~~~~~~~~~~~~~

The first two ECO rounds ran at dbbfaef and the third, the final stage and GDS at e6fad8d, on the top's routed
database above, beside the tile's repair stage and sign-off, with ``TOP_ECO_THREADS=7`` so that
both fitted on the machine's 15 cores. They ran with ``TOP_TILE_STAGE=`` and
``TILE_VIEWS`` pointed at a copy of the tile's views from before the tile's repair stage, so that
the top's stages stayed on the views that they had been built on: the tile's abstract is
byte-identical before and after that stage, and its Liberty arcs differ by a few tenths of a
picosecond. The GDS merges the repaired tile's layout, and sign-off reads the repaired tile's
views. A ``make top-gds`` with the defaults copies the repaired views and builds the top again
from synthesis.

.. list-table:: Top ECO rounds (``build/grasmere_sts/logs``)
   :header-rows: 1

   * - Round
     - Edits
     - Figures on extracted wires
     - Detailed route (seven threads)
   * - 1, ``make top-eco`` (4,884 s)
     - tile clock pins 328.7 to 364.9 ps at SS before: one delay buffer in front of tiles 4 to
       7, two tile trunk buffers out (skew of both levels' ``clk`` flops estimated 136.7 to
       85.5 ps), three of 19 ``axi_clk`` chain buffers out (69.9 ps after ``clk`` at SS, 26.6 at
       FF, before); ``scan_en`` buffered; 371 new or resized cells
     - before: setup +21.4 ps, hold -12.8 ps (TNS -38.5); after the repairs: +21.4 ps, +12.0
       ps; 31,437 cells
     - 490 changed nets and 10,820 neighbours: 8,669, 635, 231, 3, 2, 2 and 0 markers in 73
       minutes
   * - 2, ``make top-eco-fix`` (3,835 s)
     - three registers on branch nets moved to leaf nets (among them
       ``u_core_reset.first_stage_n``); 14 new or resized cells
     - before: setup +17.0 ps, hold +8.1 ps; after: +17.0 ps, +12.0 ps; 31,451 cells
     - 32 changed nets and 90 neighbours: 297, 28, 19, 2, 2 and 0 markers in 58 minutes
   * - 3, ``make top-eco-boundary`` (3,950 s)
     - of 1,074 top registers on tile paths, 233 lay outside the window that the tile's boundary
       tables leave them (30 ps less a 4 ps margin, at SS or FF); 240 delay buffers went in
       front of the clock pins of the early ones in three passes, which left 25 outside: 23
       ``u_feeder`` flops that launch into tile 0's ``west_*`` inputs at up to 532.6 ps at SS, up
       to 10.5 ps after the window's late edge, which a delay cannot mend, and two station 6
       registers 0.2 ps early at FF, found early only after the third and last pass
     - before: setup +16.9 ps, hold +6.7 ps; after the repairs: +16.9 ps, +12.0 ps; 31,765 cells
     - 415 changed nets and 1,036 neighbours: 1,254, 87, 72, 2, 2 and 0 markers in 59 minutes

The final stage (1,549 s: fill, extraction, timing at both corners) gave 31,765 cells, setup
+27.8 ps at SS and hold +10.7 ps at FF on the extracted wires, with the top's own ``clk`` flops
at 474.3 to 532.9 ps at SS, the tile clock pins at 311.0 to 317.0 ps (6.0 ps apart), the tile
flops estimated from the views at 482.5 to 542.2 ps, ``axi_clk``'s registers at 485.6 to 490.8
ps, and 67.9 ps of estimated skew over both levels (64.0 ps at FF). GDS took 103 s.
