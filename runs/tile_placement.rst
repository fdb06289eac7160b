Tile: floorplan and placement
=============================

The tile's core is its synthesized cell area divided by 0.52, at 1:2. From 3,052.5 um2 this gives
a core of 54.16 x 108.27 um (die 56.32 x 112.59 um) and a starting utilization of 52.1%. The
stream pins are on M4 at mid-height of the west and east edges, every other pin is on M5 on the
north edge, and the grid has M1 and M2 rails with M5 and M6 straps and its pins on M6.

The flow stops at global placement in CI and fails there on an unconstrained endpoint, an SDC
object that matches nothing, an illegal placement or an unconnected supply. Each of the four
was seen to fail once on a damaged input (an SDC naming a missing port, an SDC without the
``scan_out`` delays, two overlapping fixed cells, a cell off the rails).

Placement guidance was tried once: a region holding the correction lane, search and service
sequencer in a 32 um band under the north pins failed legalization on the port buffers
(DPL-0036). Without guidance the placement meets timing, and the correction lane settles as a
column along the west edge, beside the register file that fills the rest (picture
``sts_tile_place.png``).

::

    Report: cells 23281
    Report: cell_area_um2 3174.0
    Report: utilization_pct 54.1
    Report: slvt_pct 0.0
    Report: setup_wns_ps 25.2
    Report: hold_wns_ps -69.8

The worst setup paths are inside the correction lane: the 15 x 14 multiply in one stage
(+25 ps) and the add with saturation into the entry (+51 ps). Hold is judged at FF with ideal
clocks here, and its misses are all on input ports with the 60 ps early window. Run:
``make tile-place`` at 279d91e. ``make tile-check`` passed 23 of 23 rules on this database and
failed on a copy with ``west_i[0]`` moved to the north edge.
