Grasmere-STS specification
==========================

Grasmere-STS correlates one receive chain's STS segment against the segment's 4,096 pulse
polarities. It then cancels the autocorrelation sidelobes of the strongest paths, using the
channel template that the Ipatov preamble gave. The block is an ASAP7 hard macro closed at
998.4 MHz at SS, 0.63 V and 100 C with 5% OCV, and the chip carries two of them, one for each
receive chain. It contains eight copies of the correlator tile, the top-level logic around them
and nine SRAMs, about 225,000 cells as placed.

The ports, handshakes, registers and result words are given in Grasmere-STS interface, which
also gives the outcome wherever two requests meet. They are not repeated here.

.. list-table:: Names
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Name
   * - Top level
     - ``grasmere_sts``
   * - Tile level, eight copies
     - ``sts_tile``
   * - Core clock, 998.4 MHz
     - ``clk``
   * - AXI clock, 499.2 MHz
     - ``axi_clk``
   * - Resets, active low
     - ``rst_n`` (core), ``axi_rst_n`` (AXI)
   * - Modes
     - ``func``, ``shift`` (scan shift)
   * - Taps per tile
     - ``TILE_TAPS``, 32 (24 is also supported)
   * - Buffer SRAM
     - ``fakeram_256x64``, eight
   * - Template SRAM
     - ``fakeram7_256x32``, one

Data flow
---------

A segment has 4,096 pulses, one every 8 chips at 499.2 Mchip/s. With one sample every second
``clk`` cycle it carries 32,768 samples and lasts 65,536 cycles. It arrives as BLOCKS blocks
(1 to 8, set in CONFIG) of 4,096 samples, each covering 512 pulses. Sample ``n`` of the segment
feeds tap ``k`` of pulse ``p`` when ``n = 8p + k``, so tap ``k`` of the 256-tap window
accumulates ``C[k] = sum_p pol[p] * x[8p + k]``. Samples beyond the end of the segment count as
zero.

A block passes through the macro in four steps.

1. The input stage packs four 16-bit samples into a 64-bit word and writes it into one side of
   the ping-pong buffer. A side is four ``fakeram_256x64`` (1,024 words, 4,096 samples in order)
   and 512 polarity flops, and each block takes the next side in turn. A block fills in 8,192
   cycles.
2. Once the block is stored, the feeder replays it into the west edge of tile 0 at one sample a
   cycle (4,096 cycles) while the next block fills the other side. The feeder keeps the last
   ``TILE_TAPS`` pulse polarities in a shift register that runs across block boundaries, so no
   tile ever needs a polarity from a side that is being refilled. The register is cleared when
   the replay of a segment's block 0 starts.
3. The stream crosses the row of eight tiles from west to east, two cycles a tile. Tile ``t``
   owns taps ``32t`` to ``32t + 31`` (at ``TILE_TAPS = 32``). On the first sample of each group
   of eight, bit ``t`` of the polarity fields carries the sign and live bit of the pulse that
   enters tile ``t`` in that group, and the tile picks its bit with its ``tile_index`` strap.
4. After the segment's last block has left tile 7, the top loads the segment's autocorrelation
   table into the tiles, runs up to 16 cancellation passes, and reads the 256 residual taps out
   through the result stream, followed by two report words. Each entry is cleared as it is
   read.

The next segment's block 0 fills during step 4, and its replay waits until the readout has
finished.

Segments in flight
------------------

Short segments can put three segments in the macro at once: one being replayed or cancelled,
one stored and waiting for its replay, and one being filled. Each has its own configuration
descriptor, which takes CONFIG, THRESHOLD, GAIN, ``smp_seg`` and the sequence number at the
segment's ``smp_start``. A setting written over AXI therefore reaches only the segments that
start after the write, never the passes of a segment already started.

A block is replayed only when all its samples and all its polarities are stored and, for a
segment's block 0, when the previous segment's result has been read out of the tiles. When a
block's first sample needs a side whose previous block has not finished its replay, the segment
being filled is dropped. A long output stall, late polarities and three one-block segments in
flight all end this way, and the segments ahead of the dropped one are not touched.

A drop, from this overflow or from an early ``smp_start``, sets DROP, counts the segment as
dropped and ignores its remaining samples. A replay of it that has begun is stopped, its
autocorrelation sums are discarded, and every tile clears its entries before the next replay
starts, so no partial sum of the dropped segment reaches a later result.

The sample and polarity streams are kept aligned by start order. Every segment that the block
starts, dropped ones too, has one group of polarities at the source, and the groups come in the
order of the starts. A group begins with the segment's first polarity (``pol_first``). The input
stage numbers the segments as they start, so the next group always belongs to the oldest segment
whose group has not begun. A dropped segment's group is taken and discarded once a later segment
has started, whether or not a buffer side is free, so its polarities never enter another
segment's sums. After a core reset the input stage cannot know which groups the source still
holds. It then takes and discards polarities until the first one whose 2-bit number
(``pol_seg``) matches the ``smp_seg`` of the first segment started after the reset, and counts
from there.

The template is fixed for the whole of a segment's cancellation. ``tpl_ready`` is low from the
autocorrelation load to the last write of the last pass. A template load that has begun when a
cancellation is due runs to ``tpl_last`` first, and the cancellation waits for it. After a core
reset and at power-up the template counts as missing until a load of at least 256 taps has ended
with ``tpl_last``, because a shorter load would leave taps from before the reset.

The outcome of each case at the pins is given in Grasmere-STS interface, sections *Samples*,
*Polarities*, *Template* and *Data flow*.

Tile
----

A tile contains ``LANES = TILE_TAPS / 8`` accumulate lanes, a register file of ``TILE_TAPS``
entries, a service sequencer with its search unit, a correction lane and the stream registers.
The figures below are for ``TILE_TAPS = 32``.

Stream
   Every ``west_*`` input is registered at the west edge, registered once more, and driven out
   as ``east_*`` from flops at the east edge, exactly two cycles later. The model's tap
   alignment depends on these two cycles.

Lanes
   A lane follows one pulse through the tile's 32 taps. An entering pulse takes the lane that
   the departing pulse left, and for the next 32 samples that lane adds or subtracts each
   sample into entry ``8g + (n mod 8)``, where ``g`` is the pulse's age in groups. In each
   cycle the four lanes touch entries ``i``, ``i + 8``, ``i + 16`` and ``i + 24``, and every
   lane reaches all 32 entries over a pulse's life. A lane is a pipeline of read, saturating
   add or subtract, and write. The next lane touches the same entry exactly 8 samples later, so
   the read-to-write distance must stay below 8 cycles, and then no bypass is needed. On a
   segment's first sample (``west_first``) every live bit is cleared before the entering pulse
   takes its lane.

Register file
   The register file has 32 entries of 40 bits (20-bit I and Q) and five read and five write
   ports, one for each lane and one for the service port. Every port reaches every entry. It is
   built from standard cells in bit slices, so that the five read multiplexers of a slice stay
   local. Each entry has its own clock gate through the ``clock_gate`` wrapper, enabled when any
   write port selects the entry, so the write side is a one-hot data select with no hold path.
   Entries have no reset. The register file's cell area and worst port slack are reported for
   every build.

Service port
   The service port runs one operation at a time: CLEAR, SEARCH, CORRECT or READ. SEARCH reads
   every entry and returns the largest ``|I| + |Q|`` with the lowest local tap of that value.
   CORRECT applies one pass to the local taps that it reaches. READ returns an entry and writes
   zero into it. After every reset the tile runs a CLEAR by itself and reports it, and the top
   starts no replay until every tile has reported.

Correction lane
   The correction lane holds the segment's table ``R[0]`` to ``R[31]``, loaded by the top over
   ``acf_*``. For a pass at global tap ``d`` it finds the lag ``m`` of each local tap
   ``i = (d mod 8) + 8j``, multiplies ``R[|m|]`` by the pass amplitude ``a`` and subtracts the
   product with saturation.

Cancellation pass
-----------------

The polarity autocorrelator at the top accumulates ``R[m] = sum_p pol[p] * pol[p + m]`` for
``m = 0`` to 31 as polarities arrive. When a segment's last polarity has arrived, its table
moves into a held set and the accumulator starts on the next segment. The held set is loaded
into every tile in 32 cycles when its own segment's cancellation begins, so a tile never holds
another segment's table during a pass. A finished table that finds the held set still in use
waits in the accumulator, and ``pol_ready`` stays low until it can move.

A pass runs in five steps.

1. Every tile searches its 32 entries through the service port and returns its largest
   ``|I| + |Q|`` and the lowest local tap of that value.
2. The path selector takes the maximum over the eight tiles, the lower tile winning a tie, so
   the lowest global tap ``d`` wins. The passes stop when the magnitude is below THRESHOLD or
   the configured number of passes has run.
3. The template SRAM is read at ``d``, and the gain unit forms ``a = round(g * T[d])`` once for
   the pass, rounding to nearest with ties up.
4. ``d`` and ``a`` are broadcast to the tiles through the service stations.
5. Each tile corrects its taps ``k = d + 8m`` by subtracting ``a * R[|m|]`` from I and Q with
   saturation to 20 bits. The term ``m = 0`` removes the path itself.

Every pass needs the writes of the pass before it, so passes cannot overlap and the limit is
met with short stages alone. When another pass follows, its SEARCH is sent in the cycle after
the CORRECT. A pass
takes at most 56 cycles from the start of its search to the last corrected tap written, and the
stages are budgeted as follows.

.. list-table:: Pass budget
   :header-rows: 1
   :widths: 80 20

   * - Stage
     - Cycles
   * - Command to the tiles, 32 service reads, magnitude and running maximum
     - 36
   * - Tile result to the path selector, eight-way maximum
     - 4
   * - Template read, gain multiply and rounding
     - 5
   * - Broadcast to the tiles
     - 2
   * - Four corrections and the last write
     - 6
   * - Total, against the limit of 56
     - 53

At ``TILE_TAPS = 32`` these are the planned stage lengths. Measured on the RTL, every pass
takes 54 cycles from the edge on which the pass control issues its SEARCH to the edge on which
the last tile register file takes the pass's last correction. The next pass's SEARCH is sent 46 cycles after the
one before it, which is 36 + 4 + 5 cycles to the amplitude and one for the CORRECT, and MAX_PASS
reads 46. A segment with 16 passes therefore delivers its first result word exactly
16 x 46 = 736 cycles later than the same segment with none. At 24 taps the search is eight
cycles shorter, and MAX_PASS reads 38.

.. list-table:: Number formats
   :header-rows: 1
   :widths: 25 20 55

   * - Quantity
     - Format
     - Reason
   * - Accumulator ``C[k]``
     - 20-bit signed, saturating
     - 4,096 products of +128 (sample -128 on a negative pulse) reach 2^19, one above the
       largest 20-bit value
   * - Magnitude ``|I| + |Q|``
     - 21-bit unsigned
     - Two magnitudes of up to 2^19 add to 2^20
   * - Autocorrelation ``R[m]``
     - 14-bit signed
     - ``R[0]`` is the pulse count, up to 4,096
   * - Gain ``g``
     - Q2.14, I and Q
     - Range -2 to just under 2
   * - Template ``T``
     - 12-bit signed, I and Q
     - Preamble accumulator output
   * - Amplitude ``a``
     - 15-bit signed
     - ``g = -2 - 2j`` on ``T = -2048 - 2048j`` gives 8,192

Top units
---------

SRAMs, clock gates and synchronizers are used only through their wrappers.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Unit
     - Function
   * - Input stage
     - Packs samples into 64-bit words and writes the buffer SRAMs, stores polarities in
       flops, matches first polarities, detects overflow and drops segments
   * - Feeder
     - Replays a stored block into tile 0 at one sample a cycle, with the polarity window
   * - Polarity autocorrelator
     - Accumulates ``R`` as polarities arrive and keeps the held table
   * - Segment control
     - Keeps the three descriptors, starts replays, loads the table into the tiles, clears
       the tiles after a drop or reset, and updates STATUS and COUNTS
   * - Pass control
     - Sequences SEARCH and CORRECT, stops on THRESHOLD or the pass count, measures MAX_PASS
   * - Path selector and gain unit
     - Eight-way maximum, template read and the amplitude ``a``
   * - Template store
     - ``fakeram7_256x32`` with its load port and the hold-off during cancellation
   * - Result stream
     - Reads the tiles in tap order through a FIFO deep enough that a stall of ``res_ready``
       never loses a word, then sends the two report words
   * - AXI register block
     - AXI4-Lite slave on ``axi_clk`` with the configuration registers and ``irq``
   * - Service stations, eight
     - One register stage each way for ``svc_*``, ``acf_*``, ``srch_*`` and ``rd_*``, and one
       for the tile's reset, placed above each tile
   * - Reset synchronizers, two
     - One for each clock domain

Clocks and resets
-----------------

``clk`` runs at 998.4 MHz (1001.6 ps) and ``axi_clk`` at 499.2 MHz. ``axi_clk`` is synchronous
to ``clk``, and its rising edges coincide with every other rising edge of ``clk``. The two enter
on separate pins and are timed together as related clocks. The paths between the AXI register
block and the core are therefore ordinary timed paths without synchronizers, and the tightest
of them has one ``clk`` period. The core's STATUS, COUNTS and MAX_PASS are read directly, and a
write of 1 to STATUS reaches the core as a pulse of one ``axi_clk`` cycle.

The ``axi_clk`` tree is built to the latency of the ``clk`` tree at the top's own registers
within 30 ps, because the crossing paths are timed as synchronous. From either clock pin to any
flop the insertion delay is at most 595 ps at SS, and the skew over every flop of both levels is
at most 100 ps. Both are taken at each flop's late clock arrival with the 5% OCV derate. The insertion delay is shared as 230 ps inside a tile and 300 ps from the top's
pin to the tiles' clock pins over a balanced east-west trunk. The top's own flops are balanced to
the tiles' flops.

Both resets are active low and asynchronous at the pins. Each passes through a two-stage
synchronizer in its own domain (the ``reset_sync`` wrapper, built from plain flops) and leaves it
as a synchronous reset. Every flop that needs a reset has a synchronous one, because the ASAP7
scan flops have no reset pin. Register-file entries and datapath registers have none. The core
reset is registered once more in each service station before it reaches the tile's ``rst_n``.
The clock of a domain must run during its reset.

Either domain can be reset while the other keeps running, and no port accepts a transfer while
the logic behind it is in reset.

Core reset
   The segment in progress is dropped without a result or an error. ``pol_ready``,
   ``tpl_ready`` and ``res_valid`` stay low until every tile has cleared its entries, and
   samples are ignored until the next ``smp_start``. STATUS, COUNTS and MAX_PASS read as zero.
   The AXI port still answers, and the configuration registers keep their values.

AXI reset
   The configuration registers return to their reset values and ``irq`` is low. No AXI
   handshake completes during the reset. A segment already started keeps the configuration
   that it latched, and the core finishes it.

The exact timing of both cases is in Grasmere-STS interface, section *Clocks and resets*.

Floorplan
---------

Tile
~~~~

The tile's core area is the cell area that placement starts with, scan flops and clock gates
included, divided by the starting utilization of 0.52, at a width-to-height ratio of 1:2. The
first synthesis gave 3,052.5 um2 of cells, and the swap of the plain flops for scan flops in the
floorplan raises that to 3,251.1 um2, tap cells left out (``make tile-floorplan`` at 5cf10fc).
The core is therefore 3,251.1 / 0.52 = 6,252 um2, which in whole sites and rows is 55.89 um
wide and 111.78 um high (52.0%). Margins of 1.08 um on the west and east edges and 2.16 um on
the south and north edges give a die of 58.05 x 116.10 um, or 6,740 um2. The top's outline
follows from this tile, and the locked limit holds the top's die to at most 204,000 um2.

The register file fills the middle of the tile in bit slices, and the lanes flank it. The stream
registers sit at mid-height on the west and east edges. The search unit, the correction lane and
the autocorrelation table sit under the north pins. The stream pins are on M4 at mid-height of
the west and east edges, the other signal pins on M5 along the north edge in the order of the
data flow, and the power pins are M6 straps. The tile routes on M1 to M6.

Top
~~~

The top is a 2:1 rectangle with its long side east-west. The row of eight tiles runs along the
south edge with channels of 11.93 um between the tiles (12 um rounded down to the 0.432 um grid
of the macros), 8 x 58.05 + 7 x 11.93 = 547.9 um long. A 40 um strip for the feeder west of
tile 0 and one for the result stream east of tile 7, with 2.16 um margins, bring the die to
632.3 x 316.2 um (199,900 um2). The band above the row is then about 316 - 116 - 12 = 188 um
high, enough for a column of four ``fakeram_256x64`` (4 x 42 = 168 um).

The band holds these units:

- the input stage, with two columns of four ``fakeram_256x64`` whose pins face a shared logic
  channel between them, and the polarity store and autocorrelator beside it,
- the path selector, the gain unit and the template SRAM above tiles 3 and 4,
- the AXI register block at the centre of the north edge,
- a service station right above each tile's north pins.

The SRAMs are placed in R0 or MY only, because all their pins are M4 shapes on one edge. The
shared channel also takes the hold buffers that the SRAM inputs need. Samples, polarities and
template enter on the west edge, results leave on the east edge, and AXI, clocks, resets and scan
are on the north edge. Signals route on M1 to M7, and M8 and M9 carry power.

Power
-----

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Level
     - Grid
   * - Tile
     - M1 and M2 rails, M5 and M6 straps, power pins on the M6 straps
   * - Top
     - M1 and M2 rails in the band, M5 straps over the SRAMs onto their M4 rails, M7 straps over
       each tile onto its M6 pins, and an M8 and M9 mesh whose M9 straps are the power pins

The static IR drop is at most 3% on each rail. The drops of the two levels add, so the budget
is shared as 1% inside a tile, from its M6 pins, and 2% in the top's grid, from its M9 pins.

Each ``fakeram_256x64`` is loaded with 2.0 mW and the ``fakeram7_256x32`` with 1.0 mW, 17 mW in
all. IR-drop figures that rest on these loads are estimates. In the top's analysis each tile is a
load at its M6 pins, equal to that tile's own power from its workload analysis, so the tiles'
current through the top's M7 to M9 grid is counted.

Scan
----

Flops are swapped to ``SDFH`` scan flops and stitched by location. A tile has four chains of
about 625 flops. At the top, chain ``c`` of tile 0 continues through chain ``c`` of tiles 1 to 7
to form top chains 0 to 3, about 5,000 flops each. Each of these starts with one of the top's
own ``clk`` flops, the one nearest tile 0's ``scan_in[c]`` pin, so that the tile's scan input is
registered at the edge like its other inputs. A path from the ``scan_in`` port with its 500 ps
input delay would otherwise have to pass the tile's hold buffers within the cycle. Chains 4 and 5
hold the rest of the top's ``clk`` flops and chain 6 its ``axi_clk`` flops, so no chain mixes
clocks. ``scan_en`` also drives the test enable of every clock gate. No chain ends on a
synchronizer's first stage, and every ``scan_out`` port is driven by a buffer of its own.

``scan_en`` is timed in both modes. In ``func`` its hold is checked at every flop, and because it
changes only between shift cycles its setup is not checked against the next ``clk`` edge; into
the ``axi_clk`` flops, where a path between the two clocks must stay bounded, it is bounded by one
``axi_clk`` period from the pin. In ``shift`` its setup and hold are checked at 100 MHz.

Shift runs at 100 MHz on both clocks, so a load of the longest chains takes about 50 us. The
``SDFH`` flops have only an inverted output, and the data therefore inverts at every flop along
a chain.

Timing budgets
--------------

Timing is closed at SS, 0.63 V and 100 C with 5% OCV derates, early and late, on cells and nets.
Hold is closed at FF as well. The clock uncertainty is 30 ps for setup and 8 ps for hold. The
SRAMs have only typical views, so their arcs are derated by 10%.

Top ports
~~~~~~~~~

These are the specification's limits. A budget counts from the mean clock arrival at the
registers, the minimum delays are 0, and every port is driven by ``BUFx4_ASAP7_75t_R`` and loaded
with 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 25 30 15 15 15

   * - Interface
     - Ports
     - Clock
     - Input delay
     - Output delay
   * - Samples
     - ``smp_*``
     - ``clk``
     - 400 ps
     -
   * - Polarities
     - ``pol_*``
     - ``clk``
     - 500 ps
     - 450 ps
   * - Template
     - ``tpl_*``
     - ``clk``
     - 450 ps
     - 450 ps
   * - Results
     - ``res_*``
     - ``clk``
     - 450 ps
     - 450 ps
   * - AXI4-Lite
     - ``s_axi_*``, ``irq``
     - ``axi_clk``
     - 1,000 ps
     - 1,000 ps
   * - Other ports, ``func``
     - resets, scan
     - own domain
     - 500 ps
     - 450 ps
   * - Every port, ``shift``
     - all
     - both, 10 ns
     - 2 ns
     - 2 ns

Tile ports
~~~~~~~~~~

The tile's own constraints give its inputs an input delay of 600 ps and its outputs an output
delay of 650 ps. Its inputs close hold for data that changes up to 60 ps before the tile's own
clock edge (a minimum input delay of -60 ps). Every tile input is registered at the edge and
every output leaves from a flop, so the tile keeps 1001.6 - 600 - 30 = 371.6 ps from an input
pin to its flop and 321.6 ps from its clock to an output pin. About 280 ps of a boundary path is
left for the 12 um channel and the clock difference. The service stations and the feeder use the
same registered edges.

Boundary paths
~~~~~~~~~~~~~~

On every path that crosses a partition boundary, the clock arrivals at the launching and
capturing flops differ by at most 30 ps, at SS and at FF. These paths run tile to tile, feeder to
tile 0, station to tile, tile to station, and along the scan links. The flat timing script
measures the difference, and the 100 ps skew limit never applies to a boundary path.

The rule comes from hold at FF. Under the 100 ps skew limit alone, a capturing flop could be
clocked 100 ps after the launching one. With 8 ps of hold uncertainty and 15 to 25 ps of derate
on the unshared clock paths, the data would have to stay about 130 ps. A 50 ps hold window at
the tile inputs and about 20 ps of clock-to-output would give only about 70 ps. Hold would
then fail by about 60 ps on 7 x 34 stream bits, 34 feeder bits, about 80 station bits a tile and
the scan links, all in 12 um channels that leave little room for hold buffers.

With at most 30 ps between the arrivals and about 25 ps of derate (5% early and late on up to
about 250 ps of unshared clock path on each side), data can change at most about 55 ps before the
capturing edge. The tile's 60 ps hold window covers that before the launching flop's
clock-to-output is counted.

Sizes and margins
-----------------

Cells per tile
   The estimate is 26,000 cells: about 2,500 flops, of which 1,280 are register-file bits, and
   about 23,500 logic cells. The register file's read multiplexers and write selects are the
   largest part. The locked ceiling of 52,000 is twice this on purpose, and the size is held by
   the count at first synthesis against 26,000, recorded in ``runs/``. The first synthesis gave
   24,811 cells, within the estimate.

Cells of the top's own logic
   The first estimate of 17,000 cells underrated two units by far. The polarity autocorrelator
   keeps 32 lag sums of 14 bits, each with its own up/down step, and a held copy of the table.
   The gain unit splits its complex multiply into nine registered partial products to meet the
   clock. The first synthesis of the top (``make top-synth``, runs/first_synthesis.rst) gave
   28,071 cells of its own (3,679.1 um2), so the planned size of the top's own logic is about
   28,000 cells, within the locked ceiling of 34,000. The table gives each unit's share from a
   hierarchical run of the same synthesis, recorded in the same place. There the units cannot
   be optimized across their boundaries, so its total comes out 908 cells higher.

.. list-table:: Top's own cells by unit (hierarchical synthesis)
   :header-rows: 1
   :widths: 70 30

   * - Unit
     - Cells
   * - Polarity autocorrelator
     - 6,942
   * - Gain unit
     - 6,264
   * - Input stage with the polarity store
     - 5,016
   * - Result stream
     - 2,495
   * - Service stations, eight of 310
     - 2,480
   * - Path selector
     - 1,511
   * - Segment control
     - 1,379
   * - Feeder, pass control, AXI register block, template store and reset synchronizers
     - 2,892
   * - Total, against 28,071 in the flat synthesis
     - 28,979

.. list-table:: Planned size in synthesized cells
   :header-rows: 1
   :widths: 40 30 30

   * - Part
     - Estimate
     - Planned (first synthesis)
   * - Tile
     - 26,000
     - 24,811
   * - Eight tiles
     - 208,000
     - 198,488
   * - Top's own logic
     - 17,000
     - about 28,000 (28,071)
   * - Macro
     - 225,000
     - about 226,500 (226,559)

The macro's planned size is 0.7% above the estimate of 225,000. The cell counts after
placement, clock tree and repair are larger at both levels and are recorded in ``runs/``.

Taps per tile
   ``TILE_TAPS`` is 32, and the RTL also builds at 24. Every width, lag count and loop bound
   follows from it. At 24 a tile has three lanes and 24 entries, the window is 192 taps, and the
   upper 64 template entries are unused. The first synthesis sets the value. Where the tile's
   count differs from its estimate at the chosen value, the specification's size is corrected
   to the measured count, and the tile is neither padded nor cut to meet the estimate.

Why not 40 taps
   A tile would read 40 entries through its one service port, so a pass would take
   44 + 4 + 5 + 2 + 7 = 62 cycles, over the limit of 56. The lags would reach 39, ``srch_tap``
   and ``acf_lag`` would need 6 bits, and the 256-tap template could not cover a 320-tap window.

Pass
   A pass takes 54 of the 56 cycles, which leaves 2 cycles for stages that timing may add.

Segment rate
   At full rate with 16 passes and ``res_ready`` high, the replay of a segment's last block ends
   4,101 cycles after the segment's last sample. The drain through the row, the table load, the
   16 passes of 46 cycles and the settling of the last correction take 27 + 33 + 736 + 14 = 810
   cycles more, and the readout of 258 words takes at most 300, so the segment is finished at
   most 5,211 cycles after its last sample. The next segment's block 0 takes 8,192 cycles to
   fill, so the macro keeps the rate of one segment every 65,536 cycles with more than 2,900
   cycles to spare. One-block segments last 8,192 cycles and are finished within the same
   5,211, so they keep their rate as well.

Output stall
   The next segment's block 0 holds one buffer side until it has been replayed, and that side
   is needed again by the first sample of the next segment's block 2 (with one-block segments,
   by the start of the third segment after the one read out), 16,386 cycles after the last
   sample of the segment read out. The replay takes 4,099 cycles and can begin once the readout
   has read every tile entry, which is 5,207 cycles after that last sample when ``res_ready``
   stays high. A stall of ``res_ready`` from the first result word delays that point cycle for
   cycle, so the macro absorbs an output stall of up to 16,386 - 4,099 - 5,207 = 7,080 cycles.
   With back-to-back full-rate segments of one or eight blocks and 16 passes, a segment whose
   first result word is taken 7,080 cycles after it is presented drops nothing, and one whose
   first word is taken 7,081 cycles after drops the next segment at its block 2 (with one-block
   segments, the third segment after at its start).

Clock
   The insertion delay is budgeted as 230 + 300 = 530 ps midway between early and late arrival.
   The late arrival with the 5% derate, at which the limit of 595 ps is judged, lies about 8%
   over that midpoint in this kit (5% from the derate and about 3% from the cells' early and
   late pin capacitances), so the budget comes to about 572 ps and leaves about 23 ps. The skew limit is 100 ps over every flop, and 30 ps on boundary paths.

Threshold voltage
   LVT is the first flavour and takes the flops and clock buffers. SLVT cells are at most 28% of
   the cell count of each level.

Verification
------------

The specification and a bit-exact Python model (``model/``) come before the RTL. The model
follows Grasmere-STS interface at the level of a segment and of a test case, and its generator
writes each case's stimulus and expected result words into ``tests/cases/``.

The self-checking testbench (``tb/``) drives only the pins of ``grasmere_sts`` and checks every
result word against the model, in order. It is written from Grasmere-STS interface alone. Each
tile is tested where it stands, by this bench. You select a run with ``+test=NAME``, and all runs
together take under 40 s in Verilator.

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 20 80

   * - Run
     - Cases
   * - ``workload``
     - Three back-to-back full segments with 16 passes. Prints ``FIGURE segment_cycles``, the
       longest interval between segment results, which must be at most 65,536
   * - ``pass_pair``
     - One segment with 0 and then 16 passes. The difference in latency must be exactly 16
       passes of 46 cycles, and MAX_PASS must read 46
   * - ``back_to_back``
     - Back-to-back one-block and two-block segments with polarities at the earliest
       ``pol_ready`` and configuration written during every segment for the next one
   * - ``saturation``
     - The largest amplitude, accumulator saturation and correction saturation
   * - ``ties``
     - Equal magnitudes within a tile and across tiles
   * - ``overflow``
     - Output stalls until a drop, late polarities, three one-block segments in flight, an
       early ``smp_start``
   * - ``core_reset``
     - ``rst_n`` in mid-replay with AXI traffic, a transfer in the first cycle after the reset,
       old polarities offered after it, then a clean segment
   * - ``axi``
     - Requests that meet on one register, both orders of address and data, byte strobes,
       unmapped addresses, STATUS clear against a set, and ``axi_rst_n`` in mid-segment with an
       access in the first cycle after it
   * - ``template``
     - Template loads offered during a segment's passes, as a cancellation begins (64 taps),
       before one ends (306 taps, wrapping), and with the first tap on the 4,127th edge after a
       segment's last sample, the edge before its cancellation is due, which that segment must
       use. Every other cancellation must take ``tpl_ready`` low on the 4,128th edge after its
       segment's last sample (Grasmere-STS interface, section *Template*)
   * - ``realign_stall``
     - A long output stall with one-block segments at full rate. Three segments are taken and
       the next five are dropped at their first sample while their polarities are offered in
       full. DROP and COUNTS are checked after each drop, every polarity of a dropped segment
       must be taken during the stall once a later segment has started, and the segment after
       the stall must give the result of its own polarities
   * - ``realign_late``
     - A late polarity source. 136 segments are cut short after 1 to 40 samples, then a full
       one follows, and every polarity is held back until just after its start. Every group of
       the cut segments must be taken and discarded, and the full segment must give the result
       of its own polarities with sequence number 136. Then two segments of eight blocks
       (PASSES 4) are cut after 13 and 7 samples, each by the next one's start, and a full one
       of eight blocks follows while both cut groups of 4,096 polarities are offered in full.
       Both groups must be taken within 8,500 cycles of the full segment's start, and it must
       give its result with sequence number 139
   * - ``template_reset``
     - A load of 255 taps at power-up and one of 10 taps after a core reset. Neither completes
       the template, so each segment's cancellation and first result word must wait for the
       full load that comes later

At the end of every run the bench reads MAX_PASS, which must give the exact spacing of the
passes (*Cancellation pass*) wherever a segment has run more than one pass.

The pins do not show when a pass ends, because its last corrected tap is written inside the
tiles, and the bench may not probe inside the design. A second bench
(``tests/pass_timing``) wraps the testbench, probes the RTL, and times every pass of every run
from the edge on which the pass control issues its SEARCH to the last register-file write of its
corrections in any tile. ``make pass-timing`` runs it and fails when a pass is longer than
56 cycles.

Each level is judged by the sign-off command. The project's own scripts cover the rest: a scan
flush through every chain, the testbench's runs on the final netlists of the top and its eight
tiles with every result word compared with the model, a four-state simulation in Icarus in
which no control output is unknown after reset, flat timing across both levels at SS and FF
with the boundary report, insertion delay and skew, utilization, the SLVT share, the register
file's cell area and worst port slack, and the floorplan rules (pin sides, channels, aspect
ratios, macro orientation, routing layers and scan chains).

The figures in this document are estimates until the first synthesis and layout. Their measured
values are recorded in ``runs/``.
