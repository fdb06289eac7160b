Hand-off views of both levels
=============================

``make views`` writes the views that chip integration takes into ``build/views/sts_tile`` and
``build/views/grasmere_sts``: the GDS, the abstract LEF, Liberty models at SS, TT and FF, the
final netlist, one SPEF (the kit's extraction rules have one corner) and a stand-alone SDC for
each of the ``func`` and ``shift`` modes at each of SS, TT and FF. The tile's files are those of ``make tile-views``. The
top's model is one cell for the whole macro, with its eight tiles and nine SRAMs inside, written
in one openroad session a corner from ``constraints/grasmere_sts_views.sdc``, which has the two
clocks and no driver, load, derate or uncertainty. The tiles inside are timed by the tile's own
views, as sign-off reads them. The LEF blocks M1 to M7 and the implants over the whole die and
keeps the M8 and M9 straps as they are (217 pins, 40 kB).

The figures below come from copies of the previous build: the top's final database, SPEF and GDS
of e6fad8d, and the repaired tile's final database and views of 043017c (runs/clean_rebuild.rst),
with the scripts of 755e351. The flow's own stages were not run again::

   make views views-compare THREADS=2 VIEWS_TILE_STAGE= VIEWS_TOP_STAGE=

In that first run the tile's views and SDCs took 3 minutes, the top's 13.5 minutes (the models 141 s with the
abstract, 84 and 92 s, the four arrival sessions 102 to 121 s), and the comparison 8 minutes.

Models against the own layouts
------------------------------

``make views-compare`` times every data port on both sides alike: ``BUFx4_ASAP7_75t_R`` on each
input, 5 fF on each output, zero outside delay, clocks propagated, no derate or uncertainty, one
clock at a time with the paths between the clocks left out. The own side is the level's final
database with its SPEF in openroad (the top's tiles by their views, its SRAMs by their typical
views). The model side is the Liberty file in sta, as one instance in a top of its own. An input
gives its setup and hold requirement at the clock pin, an output its latest and earliest
clock-to-output. Each difference is the model less the own layout, so a negative setup or latest
clock-to-output, and a positive earliest clock-to-output, is optimistic for the chip.

.. list-table:: Named arcs (ps)
   :header-rows: 1

   * - Level
     - Port
     - Clock
     - Arc
     - Own at SS
     - Model less own
     - Own at FF
     - Model less own
   * - top
     - ``smp_valid``
     - ``clk``
     - setup / hold
     - -236.02 / 298.41
     - -3.99 / +3.95
     - -170.47 / 196.73
     - -1.52 / +1.61
   * - top
     - ``s_axi_awaddr[2]``
     - ``axi_clk``
     - setup / hold
     - 34.09 / 329.53
     - -10.70 / +9.29
     - -34.56 / 210.71
     - -2.46 / +2.58
   * - top
     - ``res_data[38]``
     - ``clk``
     - latest / earliest
     - 889.87 / 852.36
     - -1.07 / +26.28
     - 555.40 / 526.55
     - -0.98 / +14.49
   * - top
     - ``scan_out[4]``
     - ``clk``
     - latest / earliest
     - 653.93 / 626.84
     - -19.06 / +0.94
     - 416.47 / 405.40
     - -19.88 / -8.86
   * - top
     - ``s_axi_rdata[0]``
     - ``axi_clk``
     - latest / earliest
     - 673.53 / 656.60
     - -0.59 / +14.06
     - 376.17 / 368.39
     - -0.57 / +6.59
   * - tile
     - ``west_valid``
     - ``clk``
     - setup / hold
     - 107.04 / -58.53
     - -5.85 / +5.67
     - 23.29 / -0.91
     - -2.40 / +2.26
   * - tile
     - ``east_q[2]``
     - ``clk``
     - latest / earliest
     - 385.64 / 348.75
     - -1.49 / +18.07
     - 211.19 / 200.83
     - -1.32 / +8.98

.. list-table:: Every arc, model less own (ps); top 116 inputs and 92 outputs, tile 104 and 106
   :header-rows: 1

   * - Level
     - Corner
     - Input setup
     - Input hold
     - Latest clock-to-output
     - Earliest clock-to-output
   * - top
     - SS
     - -10.70 to +1.53
     - -1.61 to +9.29
     - -19.06 to -0.25
     - +0.94 to +26.28
   * - top
     - TT
     - -5.34 to +2.38
     - -3.71 to +5.18
     - -19.60 to -0.25
     - -5.36 to +19.14
   * - top
     - FF
     - -2.98 to +2.18
     - -2.96 to +2.85
     - -19.88 to -0.25
     - -8.86 to +14.49
   * - tile
     - SS
     - -7.17 to -4.11
     - +3.37 to +7.22
     - -1.68 to -0.17
     - +7.53 to +18.07
   * - tile
     - TT
     - -4.38 to -2.57
     - +2.04 to +4.40
     - -1.51 to -0.16
     - +5.45 to +12.80
   * - tile
     - FF
     - -2.83 to -1.64
     - +1.52 to +2.68
     - -1.35 to -0.16
     - +3.92 to +8.98

The largest error is in the earliest clock-to-output. A model holds one arc for each output, taken
from its latest path, so the earliest path is missing (for ``res_data[38]`` the rising output on
the early side of the tree). Hold on a chip path from the macro is then optimistic by up to 26.3
ps at SS and 14.5 ps at FF on the top (``res_data[38]``), and by 18.1 and 9.0 ps on the tile.
Leave that margin at the chip, or time those paths flat on the netlist and SPEF.

Input setup and hold in a model are single values, found with an ideal edge at the pin because the
views' SDC has no driver, so they cannot follow the slew of the interface's driver. Against the
layout the model's setup is up to 10.7 ps optimistic at SS and 3.0 ps at FF, and its hold is
mostly pessimistic, by up to 9.3 and 2.9 ps. The latest clock-to-output is within 3 ps except on
``scan_out[4]`` (-19.1 ps at SS) and ``scan_out[5]`` (-9.4 ps). Their nets carry 18.9 fF and 17.4
fF of their own (the model's pin capacitance, against 0.2 to 3.4 fF on the other scan outputs),
and ``scan_out[4]`` reaches 209 ps of slew behind a 66 ps wire. The model's table for the last
buffer leaves out part of that wire's delay. Both ports serve the 100 MHz shift mode only.

No port of the top reaches an SRAM without passing a register (a walk over the final netlist), so
no arc of the model rests on the SRAMs' typical-only views and the views' SDC carries no SRAM
derate. The arcs of ``scan_en``, ``scan_in[3:0]`` and ``scan_out[3:0]`` pass through the tiles and
rest on the tile's model. The top's model gives ``clk`` a ``min_clock_tree_path`` above its
``max_clock_tree_path`` on the rising edge (448.6 against 299.9 ps at SS, 277.4 against 201.4 ps
at FF). OpenSTA reads these values only where the macro's clocks are ideal, so they do not enter
the comparison, and they were not examined further.

Stand-alone SDCs
----------------

``scripts/handoff_sdc.tcl`` evaluates a mode's SDC with each command writing itself out, drops
``source /opt/signoff/sdc.tcl`` and gives every delay counted from ``at_mean_arrival`` as a plain
number for one corner. A ``-max`` input delay is the budget plus the reference register's late
clock arrival at that corner, and a ``-min`` one the budget plus its early arrival there. An
output delay takes the arrival off. ``scripts/reference_arrival.tcl`` measures the arrivals, one
openroad session for each mode and corner on the final database with its SPEF, the way sign-off
reads the SDC.

The first version (755e351) wrote one file for each mode, with the late arrival at SS for
``-max`` and the early one at FF for ``-min``. That file was right for setup at SS and hold at FF
only, and wrong elsewhere by the shift of the reference arrival between the corners (on the top
178 to 216 ps). Read at SS for hold, the top's ``func`` file gave -137.859 ps as the worst input
hold slack where the mode's own SDC gives +49.173 ps, and read at FF for setup it gave +417.998 ps
at the outputs against +213.802 ps, which is optimistic. ``make views`` now writes one file for
each mode and corner, ``LEVEL_MODE_CORNER.sdc`` with the corner ``ss``, ``tt`` or ``ff``, each
from that corner's own table, and the header of each file names the corner at which it may be
read. The generator also stops when the table's title names another SDC or corner than the file
it is asked to write.

The per-corner files were written with the scripts of e768b91 on the same copies of the previous
build, with the flow's own stages not run again::

   make views THREADS=2 VIEWS_TILE_STAGE= VIEWS_TOP_STAGE=

It took 24 minutes: the tile's six arrival sessions 33 to 51 s, the top's models 182, 100 and
106 s and its six arrival sessions 108 to 131 s. The LEF came out byte-identical to the first
run's. The ``-max`` delays of the SS files and the ``-min`` delays of the FF files equal those of
the first version's files. Both modes gave the same registers at each corner.

.. list-table:: Reference arrivals (ps)
   :header-rows: 1

   * - Level
     - Clock
     - Corner
     - Register
     - Late
     - Early
   * - top
     - ``axi_clk``
     - SS
     - ``u_axi_regs.s_axi_bvalid$_SDFF_PN0_``
     - 517.15
     - 458.12
   * - top
     - ``clk``
     - SS
     - ``u_segment_control.slot_sequence[0]$_DFFE_PP_``
     - 525.54
     - 461.02
   * - top
     - ``axi_clk``
     - TT
     - ``u_axi_regs.s_axi_rdata[23]$_SDFFCE_PN0P_``
     - 381.62
     - 338.69
   * - top
     - ``clk``
     - TT
     - ``u_polarity_acf.sums[357]$_DFFE_PP_``
     - 395.62
     - 347.16
   * - top
     - ``axi_clk``
     - FF
     - ``u_axi_regs.s_axi_rdata[3]$_SDFFCE_PN0P_``
     - 301.50
     - 268.00
   * - top
     - ``clk``
     - FF
     - ``u_pass_control.passes[2]$_DFFE_PP_``
     - 321.34
     - 283.21
   * - tile
     - ``clk``
     - SS
     - ``u_correct/g_table[1].value[5]$_DFF_P_``
     - 245.22
     - 209.30
   * - tile
     - ``clk``
     - TT
     - ``u_regfile/g_entry[6].value[23]$_DFF_P_``
     - 178.12
     - 153.20
   * - tile
     - ``clk``
     - FF
     - ``u_regfile/g_entry[31].value[1]$_DFF_P_``
     - 140.80
     - 121.79

Each hand-off SDC was read against its mode's own SDC at its own corner in sessions alike (final
database, SPEF, that corner alone, ``set clock_tree_built 1``, one thread each, two sessions at a
time, 14 minutes for all 24), taking the worst slack of the paths from all inputs and to all
outputs. The script of these sessions is not part of the repository.

.. list-table:: Worst port slack (ps), mode's SDC against hand-off SDC of the same corner
   :header-rows: 1

   * - Level, mode
     - Corner
     - Setup, inputs / outputs
     - Hold, inputs / outputs
   * - top, ``func``
     - SS
     - 45.940 / 28.446 against 45.943 / 28.443
     - 49.173 / 82.903 against 49.167 / 82.908
   * - top, ``func``
     - TT
     - 162.455 / 147.735 against 162.458 / 147.732
     - 28.195 / 48.765 against 28.193 / 48.769
   * - top, ``func``
     - FF
     - 208.861 / 213.802 against 208.864 / 213.798
     - 13.279 / 25.564 against 13.281 / 25.561
   * - top, ``shift``
     - SS
     - 430.890 / 7476.846 against 430.893 / 7476.844
     - 49.173 / 85.811 against 49.167 / 85.808
   * - top, ``shift``
     - TT
     - 574.592 / 7596.134 against 574.595 / 7596.132
     - 28.195 / 57.237 against 28.193 / 57.239
   * - top, ``shift``
     - FF
     - 655.560 / 7662.202 against 655.563 / 7662.199
     - 13.279 / 40.776 against 13.281 / 40.771
   * - tile, ``func``
     - SS
     - 4.780 / 127.528 against 4.775 / 127.533
     - 106.391 / 83.534 against 106.389 / 83.536
   * - tile, ``func``
     - TT
     - 131.228 / 189.925 against 131.231 / 189.922
     - 50.949 / 55.723 against 50.949 / 55.722
   * - tile, ``func``
     - FF
     - 188.149 / 226.554 against 188.153 / 226.551
     - 12.460 / 39.415 against 12.458 / 39.418
   * - tile, ``shift``
     - SS
     - 6184.234 / 7775.928 against 6184.230 / 7775.933
     - 106.391 / 83.534 against 106.389 / 83.536
   * - tile, ``shift``
     - TT
     - 6665.604 / 7838.325 against 6665.607 / 7838.322
     - 50.949 / 55.723 against 50.949 / 55.722
   * - tile, ``shift``
     - FF
     - 6897.428 / 7874.954 against 6897.431 / 7874.951
     - 12.460 / 39.415 against 12.458 / 39.418

Every pair agrees within the 0.01 ps to which the numbers are written. The largest difference is
0.006 ps (the top's input hold at SS, 49.173 against 49.167 ps). The ``shift`` input setup of the
top is the ``rst_n`` bound (``set_max_delay -ignore_clock_latency``), 430.890 against 430.893 ps
at SS.

Resized tile
------------

``make views-tile VIEWS_TILE_STAGE= THREADS=2`` at f2c82b0 wrote the tile's views and its six
stand-alone SDCs from the resized tile of ``make signoff`` at 2653145 (its final database and
views in ``build/``), in six arrival sessions of 57 to 66 s. The top's views wait for the top
rebuilt on that tile; the comparison of the models against their own layouts was not run again.

Views of the repaired RTL's build
---------------------------------

``make views views-compare`` wrote both levels' views from the final databases of ``make signoff``
at e0d235d (runs/closure.rst), beside the top's whole ``signoff`` run. The tile's views were up to
date. The top's models took 187, 87 and 109 s and its twelve arrival sessions 79 to 126 s. The
figures of these views are in Grasmere-STS integration notes. The largest optimistic differences
of the models from the layouts are the earliest clock-to-output of ``res_valid`` (27.3 ps at SS)
and the input setup of ``s_axi_wvalid`` (9.0 ps at SS)::

   Model arcs: output clk     early   51 arcs,   +5.69 to  +27.31 ps, largest +27.31 at res_valid
   Model arcs: input  axi_clk late    56 arcs,   -9.01 to   -3.97 ps, largest -9.01 at s_axi_wvalid

Each hand-off SDC was again read against its mode's own SDC at its own corner, with the same
session settings as above (24 sessions, two at a time, 932 s). Every pair agrees within
0.006 ps, and each pair has the same worst path under both files. The script of these sessions
is not part of the repository.

.. list-table:: Worst port slack (ps), mode's SDC against hand-off SDC of the same corner, e0d235d build
   :header-rows: 1

   * - Level, mode
     - Corner
     - Setup, inputs / outputs
     - Hold, inputs / outputs
   * - top, ``func``
     - SS
     - 10.814 / 10.512 against 10.819 / 10.507
     - 37.492 / 100.122 against 37.487 / 100.121
   * - top, ``func``
     - TT
     - 109.620 / 117.396 against 109.621 / 117.395
     - 22.440 / 67.168 against 22.437 / 67.166
   * - top, ``func``
     - FF
     - 162.733 / 181.890 against 162.733 / 181.890
     - 10.624 / 47.628 against 10.622 / 47.625
   * - top, ``shift``
     - SS
     - 417.153 / 7458.912 against 417.158 / 7458.907
     - 37.492 / 100.122 against 37.487 / 100.121
   * - top, ``shift``
     - TT
     - 564.797 / 7565.797 against 564.798 / 7565.795
     - 22.440 / 67.168 against 22.437 / 67.166
   * - top, ``shift``
     - FF
     - 648.042 / 7630.290 against 648.042 / 7630.290
     - 10.624 / 47.628 against 10.622 / 47.625
   * - tile, ``func``
     - SS
     - 11.816 / 96.803 against 11.817 / 96.802
     - 107.431 / 86.369 against 107.433 / 86.366
   * - tile, ``func``
     - TT
     - 132.468 / 176.082 against 132.466 / 176.084
     - 50.313 / 58.848 against 50.312 / 58.848
   * - tile, ``func``
     - FF
     - 188.052 / 217.661 against 188.052 / 217.661
     - 11.561 / 41.287 against 11.555 / 41.293
   * - tile, ``shift``
     - SS
     - 6240.418 / 7745.202 against 6240.418 / 7745.202
     - 107.431 / 86.369 against 107.433 / 86.366
   * - tile, ``shift``
     - TT
     - 6725.329 / 7824.482 against 6725.327 / 7824.484
     - 50.313 / 58.848 against 50.312 / 58.848
   * - tile, ``shift``
     - FF
     - 6966.172 / 7866.060 against 6966.172 / 7866.061
     - 11.561 / 41.287 against 11.555 / 41.293

Views of the build at 0034a72
-----------------------------

``make views views-compare`` wrote both levels' views from the final databases of ``make signoff``
at 0034a72 (runs/closure.rst), beside the top's whole ``signoff`` run. The tile's views were up to
date. The top's models took 125, 83 and 96 s and its twelve arrival sessions 84 to 137 s. The
figures of these views are in Grasmere-STS integration notes. The largest optimistic differences
of the models from the layouts are the earliest clock-to-output of ``res_valid`` (26.0 ps at SS)
and the input setup of ``s_axi_awaddr[2]`` (8.9 ps at SS), as on the build of 7c38589::

   Model arcs: output clk     early   51 arcs,   +5.06 to  +26.00 ps, largest +26.00 at res_valid
   Model arcs: output clk     late    51 arcs,   -9.90 to   -0.28 ps, largest -9.90 at res_data[39]
   Model arcs: input  axi_clk late    56 arcs,   -8.90 to   -3.97 ps, largest -8.90 at s_axi_awaddr[2]

The tile's comparison ran again on the unchanged tile (largest optimistic difference +19.06 ps,
the earliest clock-to-output of ``srch_mag[7]`` at SS). The hand-off SDCs were not read again
against the modes' own SDCs on this build; the table above is from e0d235d.

Views of the build of 60a3538
-----------------------------

``make views views-compare`` wrote both levels' views from the layout of 60a3538 that ``make
signoff`` at eaeb217 judged (runs/closure.rst), beside the top's whole ``signoff`` run. The tile's
views and its arrival tables were up to date. The top's models took 187, 120 and 119 s, its twelve
arrival sessions 103 to 138 s and its three own-side sessions 88 to 96 s. The figures of these
views are in Grasmere-STS integration notes. The reference registers' arrivals of ``clk`` moved by
at most 0.4 ps from the build of 0034a72 (SS 541.4 / 476.5 ps, TT 408.0 / 359.0 ps, FF
331.9 / 293.7 ps), those of ``axi_clk`` not at all, and the Liberty model's latest
``clk`` tree path at SS fell from 555.3 to 538.9 ps. The largest differences of the model comparisons
at each corner are those recorded for 0034a72, at SS::

   Model arcs: output clk     early   51 arcs,   +5.06 to  +26.00 ps, largest +26.00 at res_valid
   Model arcs: output clk     late    51 arcs,   -9.90 to   -0.28 ps, largest -9.90 at res_data[39]
   Model arcs: input  axi_clk late    56 arcs,   -8.90 to   -3.97 ps, largest -8.90 at s_axi_awaddr[2]

The hand-off SDCs were not read again against the modes' own SDCs on this build either.

Checks of the scripts and what was not run
------------------------------------------

The generator stopped with ``FAIL hand-off SDC`` and exit 1 on an SDC with an unknown command, on
a missing arrival table, and on the top's SDC with the tile's arrivals (no arrival of
``axi_clk``). The per-corner generator stops, with exit 1, on the FF table given for the SS file::

   FAIL hand-off SDC: build/views/work/grasmere_sts_arrival_func_ff.txt is not the table of
   grasmere_sts_func.sdc at ss: '# grasmere_sts_func.sdc ff'

and likewise on a missing table (``cannot read``) and on the SS table with its ``axi_clk`` row
taken out (``no reference arrival of axi_clk``). The same command on the right table wrote a file
equal to the one of ``make views``. The comparison stopped with ``FAIL model arcs`` on a model table short of three
rows, and on its first run on the top, where openroad gave the four unread address inputs
(``s_axi_araddr[1:0]``, ``s_axi_awaddr[1:0]``) a slack of zero and the model none.
``scripts/port_arcs.tcl`` now skips a port with no cell on its net.

Not run: flat timing of a model against both netlists, a chip with two copies of the macro, a
router or DRC run on the LEF and GDS, sign-off on the views, and ``make views-compare`` after the
per-corner SDCs (it reads ``constraints/*_views.sdc``, which did not change). The top's own side reads the
tiles by their models, so the tile model's own errors (the tile rows above) come on top of the
top's. The SRAM cells in the top's GDS are empty, because the kit ships the fakeram macros as
abstracts only. The top of e6fad8d was built on the tile's views from before the tile's repair
stage, and its model reads the repaired tile's views, as sign-off does.