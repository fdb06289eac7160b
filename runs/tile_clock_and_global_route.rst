Tile: clock tree and global route
=================================

The tree was built from LVT buffers with the clock wires estimated on M5. The builder made one
tree to the 67 clock gates (32 register-file entries and 35 autocorrelation-table entries) and
one to the 955 free flops, then two levels under each gate. The constraints were read again with
the tree built, so the port budgets count from the mean clock arrival, and timing was repaired
with the slow and fast corners loaded.

.. list-table:: Insertion delay from the clk pin, midway between early and late arrival
   :header-rows: 1

   * - Corner
     - Flops
     - Min / mean / max (ps)
     - Skew (ps)
   * - SS
     - 2,725
     - 221.0 / 234.1 / 250.9
     - 29.8
   * - FF
     - 2,725
     - 125.2 / 133.5 / 143.8
     - 18.5

The gated branches came within 14 ps of the free ones. These figures use placement parasitics
(``scripts/clock_tree_report.tcl`` on ``4_cts.odb``).

The builder first stopped with CTS-0118 on its dummy load cell; ``-dont_use_dummy_load`` cured it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS at SS (ps)
     - Hold WNS / TNS at FF (ps)
     - Cells
     - Utilization
   * - Tree built, before repair
     - -41.0 / -42.7
     - -91.2 / -15,092
     - 23,709
     - 55.7%
   * - After repair
     - -9.1 / -26.8
     - +8.8 / 0
     - 26,256
     - 58.9%
   * - Global route, before repair
     - -24.3 / -288.8
     - -8.3 / -19.5
     - 26,256
     - 58.9%
   * - Global route, after repair
     - +9.9 / 0
     - +11.6 / 0
     - 26,389
     - 59.0%

Hold repair added 2,322 buffers, on the input ports (data up to 60 ps early) and on scan paths
between flops behind different clock gates. The worst inputs carry about ten hold buffers, about
330 ps at SS, which leaves little of the 400 ps that the 600 ps input budget gives inside the
tile. Global route had no overflow (M3 63%, M2 50%), 229,145 um of wire. ASAP7 has no antenna
rules or diode cell here (GRT-0246). Runs: ``make tile-cts`` and ``make tile-grt`` at b219b65.

Scan outputs were driven straight from the chains' last flops, which the sign-off check for a
buffer at every port would fail, so a buffer now follows each chain's end. That change reran
the flow from global placement with the figures above.

Detailed routing
----------------

The first detailed route (4 threads) took 43 minutes for its 0th iteration and left 15,451
markers, most on M2 (end-of-line keep-out 6,351, shorts 1,053). It was stopped in its 1st
iteration, because its runner ended. The stage now has ten threads and was run again from the
same global route (``make tile-route`` at 43bf19f):

.. list-table::
   :header-rows: 1

   * - Iteration
     - Markers at its end
   * - 0th
     - 12,457
   * - 1st
     - 3,665
   * - 2nd
     - about 3,650 (90% done when this record was written)

The run had not finished when this record was written, so the tile has no routed database, GDS
or sign-off run yet. The 2nd iteration barely moved the count, so if the later iterations
stall, the next run should reserve more of M2 and M3 at global route and be judged there first.
