Runs
====

Every run that reached a stage worth recording, newest last. Slack is in ps at SS with 5% OCV
for setup and at FF for hold. Placement figures use placement parasitics and ideal clocks;
later stages use the clock tree and the global or detailed routing parasitics. The SRAMs have
typical timing views only, so every figure of the top that rests on an SRAM path is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 9 17 17 8 9 9 8 6 9 8

   * - Level
     - Run (make target, commit)
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cell area um2
     - Record
   * - tile
     - tile-place, SLVT in synthesis (before 279d91e)
     - placement
     - -40.1
     - -3,995
     - -69.8
     - n/a
     - n/a
     - 3,262
     - tile_vt_choice
   * - tile
     - tile-place, LVT and RVT only (before 279d91e)
     - placement
     - +52.3
     - 0
     - -69.5
     - n/a
     - n/a
     - 3,201
     - tile_vt_choice
   * - tile
     - tile-place (279d91e)
     - placement
     - +25.2
     - 0
     - -69.8
     - n/a
     - n/a
     - 3,174
     - tile_placement
   * - tile
     - tile-cts (b219b65)
     - clock tree
     - -9.1
     - -26.8
     - +8.8
     - n/a
     - n/a
     - 3,452
     - tile_clock_and_global_route
   * - tile
     - tile-grt (b219b65)
     - global route
     - +9.9
     - 0
     - +11.6
     - 0
     - n/a
     - 3,462
     - tile_clock_and_global_route
   * - tile
     - tile-route, four threads (b219b65)
     - detailed route, stopped in its 1st iteration
     - n/a
     - n/a
     - n/a
     - 0
     - 15,451 markers after the 0th iteration
     - 3,462
     - tile_clock_and_global_route
   * - tile
     - tile-route, ten threads (43bf19f)
     - detailed route, in its 2nd iteration
     - n/a
     - n/a
     - n/a
     - 0
     - 3,665 markers after the 1st iteration
     - 3,462
     - tile_clock_and_global_route
   * - top
     - top-place (commit of the record)
     - placement
     - +22.7
     - 0
     - -10.6
     - n/a
     - n/a
     - 61,290 with the macros
     - top_placement
   * - tile
     - tile-grt, padded placement (74935d7)
     - global route
     - +8.9
     - 0
     - +12.0
     - 0
     - n/a
     - 3,451
     - tile_routing
   * - tile
     - tile-route, ten threads (74935d7)
     - detailed route
     - n/a
     - n/a
     - n/a
     - 0
     - 0 markers after the 4th iteration
     - 3,451
     - tile_routing
   * - tile
     - tile-views and signoff --record (cb4a0b7)
     - final, GDS, views, SIGNOFF PASS
     - +5.0
     - 0
     - +10.3
     - 0
     - 0
     - 3,416
     - tile_signoff
   * - top
     - top-place on the routed tile's views (382fe43)
     - placement
     - +25.0
     - 0
     - -10.2
     - n/a
     - n/a
     - 61,290 with the macros
     - top_clock_and_route
   * - top
     - top-cts (4ff3f91)
     - clock tree
     - +1.4
     - 0
     - +10.7
     - n/a
     - n/a
     - 61,537 with the macros
     - top_clock_and_route
   * - top
     - top-grt (4ff3f91)
     - global route
     - -28.3
     - -553
     - +12.0
     - 0
     - n/a
     - 61,551 with the macros
     - top_clock_and_route
   * - top
     - top-route (4ff3f91)
     - detailed route
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 markers after the 5th iteration
     - 61,551 with the macros
     - top_clock_and_route
   * - top
     - top-final (4ff3f91)
     - final, extracted
     - +4.3
     - 0
     - -15.7
     - n/a
     - 0 markers
     - 61,551 with the macros
     - top_eco
   * - top
     - top-eco, round 1 (b10d604)
     - routed ECO, extracted
     - +15.5
     - 0
     - +10.6
     - 0
     - 0 markers
     - 61,636 with the macros
     - top_eco
   * - top
     - top-final after top-eco-fix (b10d604)
     - final, extracted
     - +14.6
     - 0
     - +9.3
     - 0
     - 0 markers
     - 61,637 with the macros
     - top_eco
   * - tile
     - tile-views from an empty build folder (20acc78)
     - final, extracted
     - +5.1
     - 0
     - +8.9
     - 0
     - 0 markers after the 5th iteration; sign-off: slew on 28 pins
     - 3,451.8
     - clean_rebuild
   * - top
     - top-grt from an empty build folder (35a316e)
     - global route
     - -28.6
     - -351
     - +12.0
     - 0
     - n/a
     - 61,550 with the macros
     - clean_rebuild
   * - top
     - top-route from an empty build folder (35a316e)
     - detailed route
     - n/a
     - n/a
     - n/a
     - 0
     - 0 markers after the 4th iteration
     - 61,550 with the macros
     - clean_rebuild
   * - tile
     - tile-eco and tile-views from the rebuild (dd133f6, views 043017c); signoff --record
     - final, extracted
     - +4.8
     - 0
     - +8.9
     - 0
     - 0 markers after the 6th iteration; SIGNOFF PASS
     - 3,452.4
     - clean_rebuild
   * - top
     - top-eco, round 1, from the rebuild (dbbfaef)
     - routed ECO, extracted
     - +21.4
     - 0
     - +12.0
     - 0
     - 0 markers after the 6th iteration
     - 61,638 with the macros
     - clean_rebuild
   * - top
     - top-eco-fix, round 2, from the rebuild (dbbfaef)
     - routed ECO, extracted
     - +17.0
     - 0
     - +12.0
     - 0
     - 0 markers after the 5th iteration
     - 61,639 with the macros
     - clean_rebuild
   * - top
     - top-eco-boundary, round 3, from the rebuild (e6fad8d)
     - routed ECO, extracted
     - +16.9
     - 0
     - +12.0
     - 0
     - 0 markers after the 5th iteration
     - 61,669 with the macros
     - clean_rebuild
   * - top
     - top-final and top-gds from the rebuild (e6fad8d)
     - final, extracted
     - +27.8
     - 0
     - +10.7
     - 0
     - 0 markers; flat R7 31.6 ps at SS
     - 61,669 with the macros
     - clean_rebuild, top_signoff
   * - tile
     - tile-grt on the resized tile, make signoff (2653145)
     - global route
     - +7.8
     - 0
     - +12.0
     - 0
     - n/a
     - 3,413
     - closure
   * - tile
     - tile-route, tile-eco and tile-final on the resized tile, make signoff (2653145)
     - final, extracted
     - +12.9
     - 0
     - +7.2
     - 0
     - 0 markers after the 5th iteration; the ECO changed nothing
     - 3,377 (sign-off)
     - closure
   * - top
     - top-cts with the small boundary trees, trial on the first pass's placement (28d951d)
     - clock tree
     - -3.7
     - -3.7
     - +11.0
     - n/a
     - n/a
     - 61,642 with the macros
     - closure
   * - top
     - top-grt, trial as above
     - global route
     - -32.9
     - -542.6
     - +11.8
     - 0
     - n/a
     - 61,687 with the macros
     - closure
   * - top
     - top-route, trial as above, five threads
     - detailed route
     - n/a
     - n/a
     - n/a
     - 0
     - 0 markers
     - 61,687 with the macros
     - closure
   * - top
     - top-cts on the resized tile, make signoff (2653145)
     - clock tree
     - +10.9
     - 0
     - +10.7
     - n/a
     - n/a
     - 64,972 with the macros
     - closure
   * - top
     - top-grt on the resized tile, make signoff (2653145)
     - global route
     - -28.1
     - -286.3
     - +6.8
     - 0
     - n/a
     - 65,030 with the macros
     - closure
   * - top
     - top-place, result stream placed freely, make signoff (73cacd4)
     - placement
     - +27.4
     - 0
     - -10.8
     - n/a
     - n/a
     - not kept
     - closure
   * - top
     - top-cts, as above
     - clock tree
     - +9.9
     - 0
     - +10.3
     - n/a
     - n/a
     - not kept
     - closure
   * - top
     - top-grt, as above
     - global route
     - -43.6
     - -829.5
     - +11.7
     - not kept
     - n/a
     - not kept
     - closure
   * - top
     - top-route, as above, ten threads
     - detailed route
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 markers
     - not kept
     - closure
   * - top
     - top-eco, as above
     - stopped in legalization (DPL-0033)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - closure
   * - top
     - top-place, make signoff from an empty build folder (1b314fe, stages as of 25570bf)
     - placement
     - +27.4
     - 0
     - -10.8
     - n/a
     - n/a
     - 64,490 without the macros
     - closure
   * - top
     - top-cts, as above
     - clock tree
     - +9.9
     - 0
     - +10.3
     - n/a
     - n/a
     - 64,858 without the macros
     - closure
   * - top
     - top-grt, as above
     - global route
     - -43.6
     - -829.4
     - +11.9
     - n/a
     - n/a
     - 64,900 without the macros
     - closure
   * - top
     - top-route, as above, ten threads
     - detailed route
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 markers
     - 64,900 without the macros
     - closure
   * - top
     - top-eco, as above
     - ECO round on extracted wires
     - +10.8
     - 0
     - +12.0
     - n/a
     - n/a
     - 64,927 without the macros
     - closure
   * - top
     - top-final, as above
     - final, GDS
     - -0.1
     - -0.1
     - -1.5
     - n/a
     - n/a
     - 182,928 with the macros
     - closure
   * - tile
     - make signoff from an empty build folder, dfb3f07
     - whole ``signoff`` run, and ``--release``
     - +11.8
     - 0
     - +7.2
     - n/a
     - 0 markers
     - 3,377
     - closure
   * - top
     - top-eco, dfb3f07 (20 ps margins)
     - ECO round on extracted wires
     - +20.2
     - 0
     - +20.0
     - n/a
     - 0 markers
     - 65,142 without the macros
     - closure
   * - top
     - top-final, dfb3f07
     - final, GDS
     - +5.5
     - 0
     - +0.7
     - n/a
     - n/a
     - 36,032 cells of the top's own
     - closure
   * - tile
     - make signoff from an empty build folder, 1191e03 (release 1.0)
     - whole ``signoff`` run, and ``--release``
     - +11.8
     - 0
     - +7.2
     - n/a
     - 0 markers
     - 3,377
     - closure
   * - top
     - make signoff from an empty build folder, 1191e03 (release 1.0), ECO round
     - ECO round on extracted wires
     - +20.2
     - 0
     - +20.0
     - n/a
     - 0 markers
     - 65,142 without the macros
     - closure
   * - top
     - as above, final stage
     - final, GDS
     - +5.5
     - 0
     - +0.7
     - n/a
     - n/a
     - 36,032 cells of the top's own
     - closure
   * - top
     - trial on 1191e03: the tile pin's edge in the windows, ECO buffers beside the pin, ``scan_en`` bound (not adopted)
     - global route
     - -59.6
     - -1,832
     - +11.8
     - n/a
     - n/a
     - 64,905 without the macros
     - closure
   * - top
     - as above, final stage
     - final, GDS
     - -6.9
     - -25.6
     - -31.5
     - n/a
     - n/a
     - n/a
     - closure
   * - top
     - a leaf of its own for registers more than 30 um from their small tree's leaf, on the release build's placement
     - global route (detailed route stopped by the memory limit)
     - -43.4
     - -891
     - +11.9
     - n/a
     - n/a
     - n/a
     - closure
   * - top
     - make signoff, f9e83ef: far leaves, ``scan_en`` bound
     - global route
     - -55.8
     - -1,583
     - +11.8
     - 0
     - n/a
     - 64,898 without the macros
     - closure
   * - top
     - as above
     - final, GDS
     - +1.4
     - 0
     - -8.3
     - n/a
     - 0
     - n/a
     - closure
   * - top
     - 8745b87: late registers stay on their own leaves in the ECO round
     - final, GDS
     - -0.7
     - -0.7
     - -24.8
     - n/a
     - 0
     - n/a
     - closure
   * - top
     - d8bd300: repair round on the ECO round's extracted wires
     - final, GDS
     - +6.3
     - 0
     - +6.1
     - n/a
     - 0
     - n/a
     - closure
   * - top
     - b6bfa01: late leaves moved up whole in the ECO round
     - final, GDS
     - +6.3
     - 0
     - -21.3
     - n/a
     - 0
     - n/a
     - closure
   * - top
     - e577378: the repair round routes again the nets whose wires its repairs changed (``make signoff``)
     - final, GDS, whole run
     - +6.5
     - 0
     - +3.8
     - n/a
     - 0
     - 4,852.5 (placed cells' own area, as sign-off counts it)
     - closure
   * - tile
     - make signoff from an empty build folder on a replaced machine, f2e1f5e
     - whole ``signoff`` run
     - +11.8
     - 0
     - +7.2
     - n/a
     - 0 markers
     - 3,377
     - closure
   * - top
     - as above (flow of e577378)
     - final, GDS, whole run
     - +6.5
     - 0
     - +3.8
     - n/a
     - 0
     - 4,852.5 (placed cells' own area, as sign-off counts it)
     - closure
   * - top
     - trial on the f2e1f5e route: far leaves moved up whole, early registers delayed on routed wires (in the flow since)
     - final (flat timing only)
     - +15.4
     - 0
     - +7.0
     - n/a
     - 0 markers
     - n/a
     - closure
   * - tile
     - make signoff at 833b99f (stages up to date)
     - whole ``signoff`` run
     - +11.8
     - 0
     - +7.2
     - n/a
     - 0 markers
     - 3,377
     - closure
   * - top
     - as above: ECO round moves far leaves up whole, repair round delays early registers
     - final, GDS, whole run (electrical FAIL: 321.1 ps slew at six feeder ``scan_en`` pins)
     - +15.4
     - 0
     - +7.0
     - n/a
     - 0
     - 4,853.1 (placed cells' own area, as sign-off counts it)
     - closure
   * - tile
     - make signoff at 40fcdaa (stages up to date)
     - whole ``signoff`` run, SIGNOFF PASS
     - +11.8
     - 0
     - +7.2
     - n/a
     - 0 markers
     - 3,377
     - closure
   * - top
     - as above: repair round repairs slew with a 10% margin on routed wires
     - final, GDS, whole run, SIGNOFF PASS
     - +15.2
     - 0
     - +7.2
     - n/a
     - 0
     - 4,853.9 (placed cells' own area, as sign-off counts it)
     - closure
   * - tile
     - make signoff at 67cf613, from an empty build folder on a replaced machine
     - whole ``signoff`` run, SIGNOFF PASS
     - +11.8
     - 0
     - +7.2
     - n/a
     - 0 markers
     - 3,377
     - closure
   * - top
     - as above (flow of 40fcdaa)
     - final, GDS, whole run, SIGNOFF PASS
     - +15.2
     - 0
     - +7.2
     - n/a
     - 0
     - 4,853.9 (placed cells' own area, as sign-off counts it)
     - closure
   * - tile
     - make signoff at 270f3ec, repaired top RTL, tile inputs unchanged, on a replaced machine
     - whole ``signoff`` run, SIGNOFF PASS
     - +11.8
     - 0
     - +7.2
     - n/a
     - 0 markers
     - 3,377
     - closure
   * - top
     - as above
     - repair round (global route -65.7 / +9.9 ps, ECO round +23.1 / +20.0 ps); final stage running when recorded
     - +5.3
     - 0
     - +5.1
     - n/a
     - n/a
     - 64,868 (global route stage report)
     - closure
   * - top
     - make signoff resumed at e0d235d on the 270f3ec build (same flow and RTL)
     - final, GDS, whole ``signoff`` run, SIGNOFF FAIL (failed: record, one recorded count; open: goals)
     - +5.7
     - 0
     - +7.4
     - n/a
     - 0
     - 4,829.2 (placed cells' own area, as sign-off counts it)
     - closure
   * - both
     - make flat-timing on that build
     - flat timing, failed at SS (port setup, insertion, skew, one boundary pair), passed at FF
     - -11.3 (``res_ready``; +6.4 between registers)
     - -15.9
     - +7.9
     - n/a
     - n/a
     - n/a
     - closure
   * - top
     - trial of the clock-tree balance on a copy of that build's placement (flow unchanged)
     - clock tree
     - +7.0
     - 0
     - +11.3
     - n/a
     - n/a
     - 64,826 (clock tree stage report)
     - closure
   * - both
     - make flat-timing's script of 172179c (port budgets from the top's own registers) on the e0d235d layout, func at SS
     - flat timing, setup passed, insertion, skew and one boundary pair failed as before
     - +6.4 (``res_ready`` +11.4)
     - 0
     - +15.8 (SS)
     - n/a
     - n/a
     - n/a
     - closure
   * - top
     - make top-route, make top-gds at 172179c (RTL of 3a250db, clock-tree balance on measured buffers)
     - detailed route (0 markers); stopped in the ECO round, whose clock edits reckoned 149.7 ps of skew
     - -68.2 (global route)
     - -2,735.0
     - +12.0
     - n/a
     - 0
     - 64,914.2 (global route stage report)
     - closure
   * - top
     - make top-gds at 2f3d8ef, ECO steps of 2070fff (balance of e0d235d, on the 172179c placement)
     - global route (values in this row); detailed route 0 markers; ECO round after three starts, +22.3 / +20.0 ps after its repairs
     - -78.8
     - -3,329.3
     - +12.0
     - n/a
     - n/a
     - 64,932.1 (global route stage report)
     - closure
   * - top
     - make signoff at 2795dce: repair round again with the tile delay take-out of 76fe4b0, then the final stage
     - final stage; setup missed on one path (station 7 into ``u_path_select.pair_mag[68]``), the top's whole run stopped
     - -3.0
     - -3.0
     - +4.1
     - n/a
     - 0 markers
     - 65,165.1 (repair round stage report)
     - closure
   * - top
     - make signoff at 7c38589: threshold round (``make top-swap``), final stage and GDS
     - GDS; 25 logic cells swapped to SLVT
     - +25.1
     - 0
     - +4.1
     - n/a
     - 0 markers
     - 65,165.1 (threshold round stage report)
     - closure
   * - both
     - make flat-timing in make signoff at 7c38589, func and shift at SS and FF
     - flat timing; insertion failed at SS (609.1 ps against 595), skew 92.2 ps and the boundary report (24.9 ps) passed
     - +20.0
     - 0
     - +5.1
     - n/a
     - n/a
     - n/a
     - closure
   * - top
     - signoff run whole in make signoff at 7c38589
     - sign-off; FAIL on ``clocks`` (``port_skew`` 62.4 ps against 50.1), 29 checks passed
     - +25.1
     - 0
     - +4.1
     - n/a
     - 0
     - 4,893.9 (``cell_area_um2`` of the run)
     - closure

   * - top
     - make signoff at 0034a72: repair round with the port register move of 2d401ea, threshold round, final stage and GDS
     - GDS; ``port_sample[14]`` moved onto a nearby clock net, its leaf buffer taken out; 28 logic cells swapped to SLVT
     - +25.0
     - 0
     - +3.5
     - n/a
     - 0 markers
     - 65,165.0 (repair round stage report)
     - closure
   * - both
     - make flat-timing in make signoff at 0034a72, func and shift at SS and FF
     - flat timing; insertion (618.9 ps against 595) and skew (102.0 ps against 100) failed at SS, on ``u_feeder.window_sign[12]``, whose branch net was routed again; boundary 25.3 ps passed
     - +20.0
     - 0
     - +4.5
     - n/a
     - n/a
     - n/a
     - closure
   * - top
     - signoff run whole in make signoff at 0034a72
     - sign-off; every measured item passed (``port_skew`` 36.5 ps against 50.1); FAIL on ``clocks`` only for the pending row under which nothing failed, 29 checks passed
     - +25.0
     - 0
     - +3.9
     - n/a
     - 0
     - 4,893.7 (``cell_area_um2`` of the run)
     - closure
   * - top
     - make top-gds at 60a3538: repair round keeping emptied buffers, threshold round, final stage and GDS
     - GDS; 38 nets routed again in the repair round (42 at 0034a72); 28 logic cells swapped to SLVT
     - +25.1
     - 0
     - +3.8
     - n/a
     - 0 markers
     - 65,165.6 (repair round stage report)
     - closure
   * - both
     - make flat-timing sessions on the layout of 60a3538, func and shift at SS and FF
     - flat timing; insertion failed at SS (601.6 ps against 595), skew 84.8 ps and boundary 25.0 ps passed
     - +20.0
     - 0
     - +4.4
     - n/a
     - n/a
     - n/a
     - closure
   * - both
     - make flat-timing in make signoff at eaeb217, on the layout of 60a3538, func and shift at SS and FF
     - flat timing; insertion failed at SS (601.6 ps against 595), skew 84.8 ps and boundary 25.0 ps passed
     - +20.0
     - 0
     - +4.4
     - n/a
     - n/a
     - n/a
     - closure
   * - tile
     - signoff run whole in make signoff at eaeb217, tile inputs unchanged
     - sign-off; ``SIGNOFF PASS``, 28 checks
     - +11.8
     - 0
     - +7.2
     - n/a
     - 0
     - 3,376.8 (``cell_area_um2`` of the run)
     - closure
   * - top
     - signoff run whole in make signoff at eaeb217, on the layout of 60a3538
     - sign-off; ``SIGNOFF PASS``, 30 checks (``port_skew`` 36.3 ps against 50.1)
     - +25.1
     - 0
     - +4.0
     - n/a
     - 0
     - 4,894.4 (``cell_area_um2`` of the run)
     - closure
   * - both
     - make flat-timing on the layout of 60a3538, with the report of the clock nets of the flops over the insertion limit
     - flat timing; as above, and the 56 flops over 595 ps are on the nine leaves of one branch buffer, ``clkbuf_6_1__f_clk``
     - +20.0
     - 0
     - +4.4
     - n/a
     - n/a
     - n/a
     - closure
