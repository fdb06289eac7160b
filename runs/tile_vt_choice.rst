Tile: threshold-voltage flavours at synthesis
=============================================

The first placed tile was synthesized with LVT, RVT and SLVT allowed. ABC mapped 34.9% of the
cells to SLVT, over the specification's ceiling of 28%, and the placed design still missed timing
at SS.

::

    Report: cells 24034
    Report: slvt_pct 34.9
    Report: setup_wns_ps -40.1
    Report: setup_tns_ps -3995.5

``repair_timing -recover_power`` on that database ran for 24 minutes and brought the share only to
28.9%. Synthesis now maps to LVT and RVT alone, and the placement stage adds a setup repair with
a 30 ps margin, which may take SLVT cells where a path needs them.

.. list-table::
   :header-rows: 1

   * - Synthesis flavours
     - Cells placed
     - SLVT share
     - WNS at SS (ps)
     - TNS (ps)
   * - LVT, RVT, SLVT
     - 24,034
     - 34.9%
     - -40.1
     - -3,996
   * - LVT, RVT
     - 23,427
     - 0.0%
     - +52.3
     - 0

The second row is also faster, because ABC's SLVT choices had been made without wire load and the
placed netlist was then repaired around them. Both runs are ``make tile-place`` before 279d91e,
on the RTL of that time.
