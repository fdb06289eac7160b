Top: floorplan and placement
============================

The top was synthesized through ORFS with the eight tiles and the nine SRAMs as macros, the tile's
views taken from its placed database (one corner a session). The floorplan is derived from the
tile: eight tiles of 56.322 x 112.590 um in one row on the south edge at a pitch of 68.256 um,
which leaves channels of 11.934 um, and a core of 614.52 x 305.10 um (die 618.84 x 309.42 um,
exactly 2:1). The two columns of four ``fakeram_256x64`` stand at the west edge, the outer one MY
and flush with the edge and the inner one R0, with a 27.3 um logic channel between their pin
edges. The ``fakeram7_256x32`` stands above tiles 3 and 4. Every macro lies on a 0.432 x 2.16 um
grid that is common to the placement sites and the M4 and M5 tracks.

The grid has M1 and M2 rails in the band, M5 and M6 straps every 5.4 um and M7 every 10.8 um,
M5 straps every 2.16 um over the SRAMs onto their M4 rails, M7 straps every 5.4 um over the tiles
onto their M6 pins, and a mesh of 1.6 um M8 and M9 straps every 21.6 um whose M9 straps are the
pins. ``check_power_grid`` finds both nets connected.

Scan swapped 5,119 flops to ``SDFH``: chains 4 and 5 hold 2,484 ``clk`` flops each and chain 6
holds the 151 ``axi_clk`` flops.

::

    Floorplan: 28071 cells of the top's own, 3679.1 um2
    Report: cells 28767
    Report: utilization_pct 32.7
    Report: slvt_pct 0.2
    Report: setup_wns_ps 22.7
    Report: hold_wns_ps -10.6

The worst setup path is the ``res_data[38]`` output (499 ps against its 522 ps budget), and the
worst register path runs from the pass control's gain register into the gain unit's product
(19 cells, +29.3 ps). Hold is judged at FF with ideal clocks here. The floorplan check passed
23 of 23 rules, and failed on a database with an ``axi_clk`` flop moved into chain 4 and on one
with a tile moved by 1 um. Run: ``make top-place``, flow of the commit that adds this record.
The utilization counts the macros.

Two parts of the placement differ from the specification's floorplan. The placer put the
polarity store and autocorrelator near x = 190 to 260 um instead of beside the SRAM columns, and
the result stream near the middle of the row instead of east of tile 7 (picture
``grasmere_sts_place.png``). Inclusive fences for the first made detailed placement fail on 832
other cells, so they were dropped. The tile views used here come from the unrouted tile with an
ideal clock, so the top's figures at the tile pins are estimates until the routed tile's views
replace them, and every figure that rests on an SRAM path uses the SRAMs' typical-only views.
