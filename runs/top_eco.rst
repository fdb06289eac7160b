Top: ECO on the routed database
===============================

The routed top (``make top-route``, 4ff3f91) met setup on extracted wires but not the clock
limits or hold, and the first whole ``signoff`` run of the top showed two more faults. Both ECO
rounds run as flow stages on the routed database (``make top-eco``, ``make top-eco-fix``), each
judged on wires extracted in a session of its own, and ``make top-final`` fills and extracts
the result.

What the routed top showed
--------------------------

.. list-table:: Clock arrivals at SS on the extracted routed top (``reports/5_3_eco_before_clocks.txt``)
   :header-rows: 1

   * - Group
     - Count
     - Min / mean / max (ps)
   * - ``clk`` flops of the top
     - 4,968
     - 459.9 / 489.4 / 523.1
   * - ``axi_clk`` flops
     - 151
     - 556.1 / 558.5 / 562.9
   * - Tile clock pins
     - 8
     - 317.3 / 336.1 / 353.7
   * - Tile flops (pin arrival plus the view's clock-tree path)
     - 16
     - 487.8 / 533.7 / 578.4

- ``axi_clk`` reached its flops 69.1 ps after ``clk`` at SS (26.7 ps at FF): its 19-buffer
  delay chain had been sized on placement estimates. The clk-to-axi_clk paths of the register
  block then missed hold by 15.7 ps at FF.
- The tile flops came 44.4 ps after the top's, and the tile clock pins spread over 36.4 ps:
  tiles 4 and 5 were 36 ps and tiles 6 and 7 25 ps ahead of tiles 0 to 3 on the routed trunk.
  Skew over both levels was 118.5 ps at SS against 100 ps.
- ``scan_en`` had no buffer tree: both SDCs hold it constant (0 in ``func``, 1 in ``shift``),
  so ``repair_design`` never buffered it, and the port drove 5,119 scan enables and the eight
  tiles' ``scan_en`` pins on one net, with 1.75 ns of slew at the port and 211 ns at the far
  enables in sign-off's electrical check.
- The clock pin of ``u_core_reset.first_stage_n`` had 100.3 ps of slew at TT (limit 60): the
  tree builder hung it on a branch net that also drives three leaf buffers, over about 100 um
  of wire. The flow reports SS and FF only, so sign-off's TT corner found it.

Round 1: clock groups, scan_en, repair (``make top-eco``)
---------------------------------------------------------

- The extracted gaps set the edits: one BUFx4 in front of the clock pins of tiles 4 to 7, both
  delay buffers out of the tile trunk's chain (the choice with the least skew over both levels
  at SS, 68.3 ps predicted), and three of the 19 buffers out of the ``axi_clk`` chain (the count
  that brings ``axi_clk`` closest to ``clk`` at both corners, 16.1 ps predicted at the worse).
- ``scan_en``: the case analysis is lifted in the ECO session and only its hold is timed, as in
  the tile's own functional SDC, so ``repair_design`` built its tree (249 buffers on 4 nets).
- Setup and hold repair on the extracted wires: 1 cell resized, 89 hold buffers.
- The new and resized cells are legalized with every other cell locked. The changed nets, and
  the nets of all cells within 1 um of a new cell, lose their wires (436 plus 10,307 nets), and
  are routed again: 9,032, 550, 299, then 0 router violations in 44.7 minutes on 14 threads.

Extraction drops the router's patches from the database in memory, so the ECO stages extract
in a session of their own (``flow/grasmere_sts/extract.tcl``, now ``flow/common/extract.tcl``). A first attempt that extracted
in the routing session had 325,480 router violations at 20% of the first iteration and was
stopped. A second attempt that took the wires off the ten changed nets alone ended the first
iteration with 32 violations, which the router did not reduce in 26 minutes of its second
iteration, since each iteration sweeps the whole die; it was stopped, and the clock edits and
the repairs now share one route with the neighbours' wires taken off too.

Round 1 on its own extracted wires (``reports/5_4_eco_fix_before_clocks.txt``): skew over both
levels 73.5 ps at SS and 57.0 ps at FF, latest flop 536.2 ps, ``axi_clk`` 6.8 ps before ``clk``
at SS, tile flops 8.2 ps after the top's; setup +15.5 ps at SS, hold +10.6 ps at FF.

Round 2: registers on branch nets, repair (``make top-eco-fix``)
-----------------------------------------------------------------

- Two registers were hung on branch nets: ``u_core_reset.first_stage_n`` moved to the leaf net
  20.7 um away and ``g_station[1].u_service_station/core_rd_data[16]`` to one 3.1 um away.
- 22 hold buffers for the 12 ps hold margin.
- 45 changed nets and the 106 nets within 0.2 um of a new cell were routed again.
- 307, 24, 23, 2, 2, then 0 router violations in 36.0 minutes of detailed route; the stage took 42 minutes.
  The small halo left the first iteration more to mend than round 1's 1 um, for a sixth of the
  time per iteration.

Final extracted top (``make top-final``, b10d604)
-------------------------------------------------

.. list-table:: Clock arrivals on the final extracted top (``reports/6_final_clocks.txt``)
   :header-rows: 1

   * - Group
     - SS min / mean / max (ps)
     - FF min / mean / max (ps)
   * - ``clk`` flops of the top (4,968)
     - 473.0 / 492.0 / 526.2
     - 288.3 / 301.5 / 331.6
   * - ``axi_clk`` flops (151)
     - 482.9 / 485.2 / 489.6
     - 281.4 / 283.2 / 286.5
   * - SRAM clock pins (9)
     - 499.6 / 500.6 / 502.3
     - 304.0 / 304.9 / 308.2
   * - Tile clock pins (8)
     - 304.2 / 312.2 / 321.4
     - 197.2 / 201.8 / 205.8
   * - Tile flops (pin arrival plus the view's clock-tree path)
     - 474.7 / 509.8 / 546.2
     - 303.6 / 324.7 / 345.1

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the ECO (4ff3f91)
     - After both rounds (b10d604)
   * - Setup WNS at SS
     - +4.3 ps
     - +14.6 ps
   * - Hold WNS at FF
     - -15.7 ps (TNS -19.1)
     - +9.3 ps
   * - Skew over both levels at SS / FF
     - 118.5 / 84.3 ps
     - 73.1 / 63.7 ps
   * - Latest flop at SS (limit 595 ps)
     - 578.4 ps
     - 546.2 ps
   * - ``axi_clk`` less ``clk`` at SS / FF
     - +69.1 / +26.7 ps
     - -6.7 / -18.3 ps
   * - Tile flops less the top's at SS / FF
     - +44.4 / +37.5 ps
     - +17.8 / +23.2 ps
   * - Cells
     - 31,053
     - 31,412
   * - Slew over the limit (flow report at SS)
     - 5,126 pins (``scan_en`` and its 5,119 enables)
     - 1 pin, 5.8 ps over (``g_station[7].u_service_station/_352_/A``)

The tile's view insertion is 170.5 to 224.7 ps at SS. These are the flow's figures from its
clock report; the flat figures over both netlists come from ``make flat-timing``
(runs/top_signoff.rst). SRAM paths rest on typical-only views and are estimates.
