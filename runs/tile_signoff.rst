Tile: first whole sign-off run
==============================

The routed tile of cb4a0b7 went through ``make tile-views`` (fill, final database, GDS, and the
hand-off views one corner a session) and then a whole ``signoff run signoff/sts_tile.toml`` in
both modes. Every check passed except ``record``, which needs a first row in
``runs/signoff.csv``. The run was repeated with ``--record``, which wrote the file, and ended
with SIGNOFF PASS (26 checks passed; frozen, macros, antenna, rebuilt, levels, goals and faults
have nothing to judge on the tile).

.. image:: sts_tile_route.png
   :width: 240
   :alt: Routed sts_tile, M2 to M6, with the M6 supply straps

.. list-table:: Main figures of the run
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS, func (SS / TT / FF)
     - +5.0 / +134.3 / +191.5 ps
   * - Hold WNS, func (SS / TT / FF)
     - +32.0 / +17.9 / +10.3 ps
   * - Setup WNS, shift at SS
     - +6,170 ps
   * - Clock arrival at the flops, SS / FF (mean)
     - 226 / 131 ps, skew 44.7 ps at SS
   * - Router markers, DRC deck violations
     - 0, 0
   * - Wire
     - 180,609 um (M3 70,139, M5 37,381), 321,837 vias
   * - Power (workload run, TT)
     - 5.38 mW, of which clock 1.40 mW and leakage 0.02 mW
   * - Static IR drop
     - 3.4 mV (0.49%, limit 1.0%)
   * - Cells
     - 24,811 synthesized, 26,285 placed, utilization 58.9% at the end
   * - SLVT share
     - 0.1% of cell area
   * - Coverage (tile RTL through the top's bench)
     - 99.4% lines, 99.1% branches
   * - Mutants
     - 26 of 30 (86.7%) and 18 of 20 in control (90%)

The clock-tree report and the scan flush of the final netlist agree with the run:
``make tile-clock`` gives 204.8 to 249.5 ps of insertion at SS (44.7 ps skew) and 118.8 to
146.9 ps at FF, and ``make tile-scan`` shifts a pattern through the four chains of 681, 681,
681 and 682 flops with no wrong bit.

The tile's own metrics (``make tile-metrics``) miss one target. At the start of placement the
cells take 55.4% of the core against the specification's 52%, because the core was sized from
the synthesized netlist (52.1%) before the plain flops became scan flops. This stands in
``signoff/pending``. The SLVT share, the register file's port slack (34.5 ps worst, on the
service read port) and both aspect ratios pass.

Six mutants of the tile's draw survived these runs (four of 30, two of 20 in control). The
tile's bench ran only the workload run; with the ties run beside it and a ties segment at each
tile's last entry (a4fc5c3), three of them are caught. The other three, in the service
sequencer's search start, are argued in the README.

One of those three, ``search_start`` inverted in the read-issue condition (``tile_service.sv``
line 117), reaches the pins: the first pass of each segment starts a cycle late, and MAX_PASS
reads 47. The bench held the pass only to the limit of 56 cycles. It now holds MAX_PASS at the
end of every run, and the latency of 16 passes in ``pass_pair``, to the exact 46 cycles that
Grasmere-STS specification, *Cancellation pass*, gives at 32 taps. ``signoff run
signoff/sts_tile.toml --only mutants -j 3`` (4 minutes 45 seconds) then catches it in the
ties run::

    24,all,caught,test=ties,"rtl/tile/tile_service.sv:117: u_service.search_start inverted in
    'search_start || searching', in the logic of u_service.search_issue"
    ERROR: cycle 40578: MAX_PASS reads 47 after segments with passes, not 46
    PASS  mutants      2 of 2 items passed, 282 s

The tile's draw now leaves two survivors, 28 of 30 caught and 20 of 20 in control (one proved
equivalent and replaced). The same mutation applied by hand to all eight tiles of a copy of the
RTL fails the workload, ties and pass_pair runs, the last with "16 passes took 737 cycles, not
16 x 46". All nine runs pass on the unchanged RTL.
