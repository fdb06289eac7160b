Grasmere-STS integration notes
==============================

Grasmere-STS is delivered as one ASAP7 hard macro, ``grasmere_sts``, of about 600 x 300 um with
its long side east-west. You place one copy for each receive chain. Samples, polarities and the
template enter on the west edge, results leave on the east edge, and the register port, clocks,
resets and scan are on the north edge. The LEF gives the final outline and the layer and position
of every pin. What each port does is specified in Grasmere-STS interface.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 12 58 15 15

   * - Edge
     - Ports
     - Clock
     - Pins
   * - West
     - ``smp_valid``, ``smp_start``, ``smp_seg[1:0]``, ``smp_i[7:0]``, ``smp_q[7:0]``
     - ``clk``
     - 20
   * - West
     - ``pol_valid``, ``pol_ready``, ``pol_sign``, ``pol_first``, ``pol_seg[1:0]``
     - ``clk``
     - 6
   * - West
     - ``tpl_valid``, ``tpl_ready``, ``tpl_last``, ``tpl_i[11:0]``, ``tpl_q[11:0]``
     - ``clk``
     - 27
   * - East
     - ``res_valid``, ``res_ready``, ``res_data[39:0]``, ``res_last``, ``res_report``
     - ``clk``
     - 44
   * - North
     - ``s_axi_*`` (AXI4-Lite, 8-bit address, 32-bit data), ``irq``
     - ``axi_clk``
     - 99
   * - North
     - ``clk``, ``axi_clk``, ``rst_n``, ``axi_rst_n``
     -
     - 4
   * - North
     - ``scan_en``, ``scan_in[6:0]``, ``scan_out[6:0]``
     - both, in ``shift``
     - 15
   * - Top surface
     - ``VDD``, ``VSS`` on the M9 straps
     -
     -

Clocks
------

Drive ``clk`` at 998.4 MHz and ``axi_clk`` at 499.2 MHz from one source. ``axi_clk`` must be
synchronous to ``clk``, with each of its rising edges on a rising edge of ``clk`` (every other
one). The macro has no synchronizer between the two domains, because its register block and core
exchange data on paths that are timed with both pins switching together. Balance your
trees to the two pins as one clock, and check the difference that they leave with flat timing on
the delivered netlist and SPEF.

Inside the macro, both trees reach every flop within 595 ps of their pin at SS, with at most
100 ps of skew. The Liberty models give the latency. In scan shift both clocks run at 100 MHz.

Resets
------

``rst_n`` (core) and ``axi_rst_n`` (AXI) are active low and asynchronous. Each is synchronized
inside the macro in its own domain, so you can assert and release it at any time. A reset acts
two to three cycles of its domain's clock after the pin changes, and that clock must run during
the reset. You can reset either domain alone while the other keeps running. Grasmere-STS
interface, section *Clocks and resets*, gives what each reset does at the ports. Hold
``scan_en`` at 0 in functional mode.

Port budgets
------------

These are the specification's limits (Grasmere-STS specification, section *Timing budgets*).
A figure is the delay outside the macro, counted from the clock edge at the macro's registers
(their mean arrival). Balance the flops that launch into the macro and capture from it to that
arrival. The minimum delay is 0 on every port, and the macro is timed with a
``BUFx4_ASAP7_75t_R`` driving each input and 5 fF on each output.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Ports
     - Clock
     - Input
     - Output
   * - Samples, ``smp_*``
     - ``clk``
     - 400 ps
     -
   * - Polarities, ``pol_*``
     - ``clk``
     - 500 ps
     - 450 ps
   * - Template, ``tpl_*``
     - ``clk``
     - 450 ps
     - 450 ps
   * - Results, ``res_*``
     - ``clk``
     - 450 ps
     - 450 ps
   * - AXI4-Lite, ``s_axi_*`` and ``irq``
     - ``axi_clk``
     - 1,000 ps
     - 1,000 ps
   * - Scan, ``shift`` mode
     - both
     - 2 ns
     - 2 ns

Power and routing
-----------------

``VDD`` and ``VSS`` are the M9 straps of the macro's own M8 and M9 mesh, and your grid connects
to them there. The macro's own budget is a static drop of 3% per rail from these pins, so the
drop of your grid up to the pins comes on top of it.

The macro routes its signals on M1 to M7, and its LEF blocks M1 to M7 over the whole outline.
M8 and M9 carry the mesh, so your wires on those layers can cross the macro only between its
straps, as the LEF shows them.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Contents
   * - GDS
     - The layout of the top with its eight tiles
   * - LEF
     - Outline, pins, routing blockages on M1 to M7, and the M9 power straps
   * - Liberty
     - Timing models at SS and FF, one file for each corner
   * - Netlist
     - The final Verilog netlist of the top and of the tile
   * - SPEF
     - Extracted parasitics of the top and of the tile
   * - SDC
     - The constraints of the ``func`` and ``shift`` modes

The SRAMs (``fakeram_256x64`` and ``fakeram7_256x32``) have only typical views. Their timing at
SS and FF is the typical view derated by 10%, and their power is taken as 2.0 mW for each
``fakeram_256x64`` and 1.0 mW for the ``fakeram7_256x32``. Every figure that rests on these views
is an estimate: the SRAM paths in the Liberty models, the macro's power and its IR drop.
