First synthesis of both levels
==============================

Both levels were synthesized at full size through ORFS (Yosys with the ASAP7 LVT and RVT
libraries, ``DFFHQx4`` and the SLVT flavour left out), with ``TILE_TAPS = 32``. Each count is the
mapped netlist's, including the clock gates and the top's service stations.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Estimate
     - Cell area um2
     - Run
   * - ``sts_tile``
     - 24,811
     - 26,000
     - 3,052.5
     - ``make tile-synth`` at 279d91e
   * - ``grasmere_sts`` (own cells, without the 17 macros)
     - 28,071
     - 17,000
     - 3,679.1
     - ``make top-synth``, flow of the top's placement record

The register file is 16,321 cells and 1,930 um2 of the tile (``tile_regfile`` in the hierarchical
report), the correction lane 4,685 cells, and each accumulate lane 577.

Taps per tile
-------------

At 24 taps a generic Yosys synthesis of the tile gave 16,857 cells, against 24,892 at 32 taps
from the same script, so 32 is the supported value nearest the 26,000-cell estimate and the
design keeps it. The tile is 5% under its estimate, which is within the spread that synthesis
scripts alone give.

The top's own logic is 65% over its estimate. The same ORFS synthesis with
``SYNTH_HIERARCHICAL=1``, on the routed tile's views (Yosys 0.69, RTL of 9f824f6), keeps every
unit as a module and gives 28,979 cells of the top's own, 908 more than the flat run because no
optimization crosses a unit's boundary::

    6942  854.286 polarity_acf$grasmere_sts.u_polarity_acf
    6264  737.617 gain_unit$grasmere_sts.u_gain_unit
    5016  746.336 input_stage$grasmere_sts.u_input_stage
    2495  322.976 result_stream$grasmere_sts.u_result_stream
     310   50.534 service_station$grasmere_sts.g_station[0].u_service_station   (eight)
    1511   185.91 path_select$grasmere_sts.u_path_select
    1379  172.219 segment_control$grasmere_sts.u_segment_control

The rest, 2,892 cells, is the feeder, pass control, AXI register block, template store and
reset synchronizers, which stay in the top module. The excess is mainly in the polarity
autocorrelator and the gain unit. The outline of the top is derived from the tile row and the
SRAM columns, not from this count, so the count costs only utilization in the band above the
row. The locked ceiling of 34,000 cells (51,000 with the size check's margin) is
not at risk. The specification's planned size of the top's own logic is corrected to about
28,000 cells, 226,559 for the macro with eight tiles of 24,811.
