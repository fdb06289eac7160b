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

The top's own logic is 65% over its estimate. A hierarchical synthesis puts the
excess mainly in the polarity autocorrelator (6,900 cells) and the gain unit (6,100), then the
input stage with the polarity store (5,000) and the result stream (2,500). The outline of the top is derived from the
tile row and the SRAM columns, not from this count, so the count costs only utilization in the
band above the row. The locked ceiling of 34,000 cells (51,000 with the size check's margin) is
not at risk.
