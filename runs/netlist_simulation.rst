Testbench on the final netlists
===============================

``make netlist-sim`` runs the top-level testbench on the final gate-level netlists of both
levels: the top's ``build/grasmere_sts/6_final.v`` and the tile's ``build/sts_tile/6_final.v``,
whose module ``sts_tile`` the top instantiates eight times. It runs the workload and every other
case of the bench. Verilator compiles the netlists with the bench, the kit's cell models
(written from the ASAP7 Liberty by Yosys at run time), the project's clock-gate model and the
behavioural models of the two SRAMs in ``tb/models``. The model first writes the vectors of
every case afresh into the work folder (``model/gen_cases.py --out``), and the bench compares
each result word, with its report and last flags, against them. The script accepts a run only
when the bench ends with ``BENCH PASS`` and no error, and its count of result words checked
equals the count in the case's ``results.hex``.

The sign-off command's gate simulation of the top reads each tile from its RTL, because the
configuration gives the tile no model, and the tile's own runs put one tile netlist inside the
top's RTL. This run is the one that holds all the gates of both levels together.

Set-up
------

* The bench holds ``scan_en`` at 0 and ``scan_in`` at 0. The scan flops (``SDFH``) have a
  ``QN`` output only, and the netlists already read it as such, so their Liberty function
  needs no change.
* The tile's clock gates (``ICGx1_ASAP7_75t_R``) have no function in the Liberty and take the
  project's latch model, the one that the scan flush and the four-state simulation use.
* Fill and tap cells have no pins and are left out of a run-time copy of each netlist:
  3,903,804 instances of the top and 87,995 of the tile.
* Every flop, memory word and bench variable starts at a random value (Verilator
  ``--x-initial unique``, ``+verilator+rand+reset+2``, seed 1 unless ``NETSIM_SEED`` is given).
  No output is judged before both resets have acted.
* Cells have no delay, so the run checks function only. Timing is judged by the sign-off
  command and by ``make flat-timing``.

Netlists
--------

These are the previous build's netlists, not the final build's. The top's came from the rebuild
at e6fad8d (runs/clean_rebuild.rst, "ECO rounds, final and GDS"), and the tile's from its final
stage after the repair stage ``make tile-eco`` (runs/clean_rebuild.rst, "Tile").

.. list-table::
   :header-rows: 1

   * - Level
     - Netlist
     - SHA-256 (first 16 digits)
   * - top
     - ``grasmere_sts`` ``6_final.v``, 161 MB
     - ``ab81472fe7df3793``
   * - tile
     - ``sts_tile`` ``6_final.v``, 8.1 MB
     - ``f8a2546915d83307``

Results
-------

``make netlist-sim`` at 882c3be, from an empty work folder, on three compile jobs beside two
place-and-route runs: the Verilator build took 766 s (13 minutes, at most 2.6 GB in one
process), and the nine runs 4.5 minutes on one thread, about 2,100 cycles a second. The whole
target took 17.5 minutes and ended::

    PASS netlist simulation: 9 runs, 696864 cycles, 9288 result words compared with the model

.. list-table:: Runs on the previous build's netlists, seed 1
   :header-rows: 1

   * - Case
     - ``clk`` cycles
     - Result words compared
     - Differing
     - Seconds
   * - ``workload``
     - 204,942
     - 774
     - 0
     - 72
   * - ``pass_pair``
     - 24,724
     - 516
     - 0
     - 9
   * - ``back_to_back``
     - 100,038
     - 2,322
     - 0
     - 40
   * - ``saturation``
     - 81,524
     - 516
     - 0
     - 28
   * - ``ties``
     - 40,578
     - 1,032
     - 0
     - 14
   * - ``overflow``
     - 115,474
     - 2,064
     - 0
     - 49
   * - ``core_reset``
     - 54,438
     - 516
     - 0
     - 30
   * - ``axi``
     - 25,846
     - 258
     - 0
     - 10
   * - ``template``
     - 49,300
     - 1,290
     - 0
     - 21
   * - Total
     - 696,864
     - 9,288
     - 0
     - 273

The runs printed ``FIGURE segment_cycles 65536`` (workload) and ``FIGURE pass_cycles 46``
(pass_pair), the figures of the RTL runs in the README. Every other bench check passed too,
among them the register, interrupt, reset-window and ``tpl_ready`` checks. A run with
``NETSIM_SEED=2``, on a build of the same sources and compile command just before 882c3be, gave
the same cycles and words, all equal, in 4.5 minutes.

Failing inputs
--------------

Both were run at 882c3be on temporary copies under ``build/``, and both failed as they must.

One expected word changed by one bit, the 400th of the workload's ``results.hex`` in a copy of
the vectors (``ff633ffa69`` to ``ff633ffa68``), with ``NETSIM_VECTORS`` pointed at the copy and
the same binary::

    Netlist sim: workload: ERROR: cycle 136257: segment 1 tap 141: got I -2509 Q -1431 (report 0 last 0), expected I -2509 Q -1432
    Netlist sim: workload failed: 1 bench errors; 1 result words differ; no BENCH PASS, 204942 cycles, 774 of 774 result words compared, 95 s
    FAIL netlist simulation: 1 runs, 204942 cycles, 774 result words compared with the model; failed: workload

One gate output inverted in a copy of the tile's netlist, which all eight tiles then take: the
cancellation unit's ``XNOR2x2_ASAP7_75t_R`` ``u_correct/_4833_`` became an
``XOR2x2_ASAP7_75t_R`` on the same pins (``NETSIM_TILE_NETLIST`` pointed at the copy, built
afresh in 792 s)::

    Netlist sim: workload failed: 286 bench errors; 286 result words differ; no BENCH PASS, 204942 cycles, 774 of 774 result words compared, 60 s
    Netlist sim: pass_pair failed: 128 bench errors; 128 result words differ; no BENCH PASS, 24724 cycles, 516 of 516 result words compared, 9 s
    FAIL netlist simulation: 2 runs, 229666 cycles, 1290 result words compared with the model; failed: workload pass_pair

In ``pass_pair`` only the segment with 16 passes differs. The one with no pass, which skips the
cancellation, still matches.

Not covered
-----------

The run is two-state and without delays: unknown values after reset are the four-state
simulation's concern, and timing is the sign-off command's. The SRAMs are the project's
behavioural models, which read the old word and write the whole new one, not a model from the
kit. Only the functional mode is run (``scan_en`` low); the scan shift is covered by ``make
top-scan``. The runs start from seeds 1 and 2 and not from all ones.

To run it again on the final build, after ``make top-gds`` and ``make tile-views``::

    make netlist-sim
