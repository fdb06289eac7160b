Grasmere-STS interface
======================

This document gives everything that can be seen at the pins of ``grasmere_sts`` and of its
tile ``sts_tile``: ports, timing of each handshake, registers, result words, and the outcome
wherever two requests meet on one resource. You can verify the block from this document and
the reference model alone.

Conventions
-----------

All handshakes are valid/ready in the usual sense. A transfer happens on a rising edge of the
port's clock at which both valid and ready are high. A source must hold its valid and data
until the transfer. Ready may depend on valid, and valid never depends on ready. Every output
of the block comes from a flop.

Numbers are two's complement unless called unsigned. ``pol = 1`` means a negative pulse
(the sample is subtracted). A tap is a position in the 256-tap window, tap 0 first.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 998.4 MHz
   * - ``axi_clk``
     - in
     - AXI clock, 499.2 MHz. Its rising edges coincide with every other rising edge of ``clk``
   * - ``rst_n``
     - in
     - Core reset, active low, asynchronous at the pin
   * - ``axi_rst_n``
     - in
     - AXI reset, active low, asynchronous at the pin

Each reset passes through a two-stage synchronizer in its own domain, so it acts two to three
cycles of its clock after the pin changes, in both directions. The clock of a domain must run
during its reset. You can reset one domain while the other keeps running.

Core reset
   The segment being filled, replayed or cancelled is dropped without a result and without an
   error. ``pol_ready``, ``tpl_ready`` and ``res_valid`` are low during the reset and until
   every tile has cleared its entries, and ``tpl_ready`` rises again by the ninth ``clk`` edge
   after ``rst_n`` rises. They keep their values until the reset acts, two to three ``clk``
   cycles after ``rst_n`` falls, so after a shorter pulse they can still be high after
   ``rst_n`` has risen, and a polarity or template tap taken up to that edge is lost. After a
   core reset, start the template load only once ``tpl_ready`` has been low. Samples are taken again from the eighth edge, and earlier ones may be
   lost. A lost ``smp_start`` starts no segment and takes no sequence number. After the reset,
   the block discards samples until the next ``smp_start`` and polarities until the first
   polarity of that segment (see *Polarities*). The AXI side still answers. STATUS, COUNTS and
   MAX_PASS read as zero. The configuration registers keep their values. The template SRAM
   keeps its contents, but the block treats the template as missing until the next complete
   load.

AXI reset
   The configuration registers return to their reset values, STATUS is unaffected (it belongs
   to the core), and ``irq`` is low. Every ready and valid output of the AXI port is low from
   the edge at which the reset acts until the port leaves the reset, two to three ``axi_clk``
   cycles after ``axi_rst_n`` rises. Offer no access until then. An access offered earlier can
   be taken and lost after a pulse shorter than the synchronizer's delay, because the ready
   outputs are then still high on the edge at which the reset acts. A segment already started
   keeps the configuration that it latched.

Samples
-------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``smp_valid``
     - in
     - A sample is present. There is no ready, so a valid sample is always taken
   * - ``smp_start``
     - in
     - With ``smp_valid``, marks the first sample of a segment
   * - ``smp_seg[1:0]``
     - in
     - With ``smp_start``, the segment number (counts modulo 4 at the source)
   * - ``smp_i[7:0]``, ``smp_q[7:0]``
     - in
     - Sample, 8-bit I and Q

Samples come at most one every second cycle. A segment has ``4096 * BLOCKS`` samples, where
``BLOCKS`` (1 to 8) is latched with the rest of the configuration on ``smp_start``. Sample
``n`` of a segment belongs to block ``n / 4096``. Samples after a segment's last sample and
before the next ``smp_start`` are ignored. An ``smp_start`` before the current segment's last
sample drops the current segment (DROP is set) and starts a new one.

Polarities
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``pol_valid``
     - in
     - A polarity is present
   * - ``pol_ready``
     - out
     - The block takes the polarity
   * - ``pol_sign``
     - in
     - 1 for a negative pulse
   * - ``pol_first``
     - in
     - Marks the first polarity of a segment
   * - ``pol_seg[1:0]``
     - in
     - With ``pol_first``, the segment number, equal to the ``smp_seg`` of the same segment

A segment has ``512 * BLOCKS`` polarities, pulse 0 first. The block takes the polarities of a
block from the edge that takes that block's first sample, so polarities run at most one block
ahead of the samples.

For every segment whose ``smp_start`` the block takes, the source sends one group of
polarities, and the groups follow the order of the starts. A group begins with the segment's
first polarity, which has ``pol_first = 1`` and ``pol_seg`` equal to the segment's ``smp_seg``.
``pol_first`` must be 0 on every other polarity, and ``pol_seg`` is ignored there. The rules for
the source are these:

- The group of a segment that is not dropped holds all its polarities.
- The group of a dropped segment holds its first polarity and then all, some or none of the
  rest, in order. You can cut a group short only after its segment has been dropped, by your
  own early ``smp_start`` or by an overflow that DROP and COUNTS report.
- A group's first polarity must not be offered before the ``clk`` edge that takes its segment's
  ``smp_start`` sample. It may be offered on that edge.
- Polarities may lag their samples by any time, as long as fewer than 256 segments have started
  whose first polarity the block has not taken. A block whose polarities are late can be
  dropped (see *Overflow* under *Data flow*).

The block numbers the segments as they start, so the next group always belongs to the oldest
segment whose group has not begun. A dropped segment's polarities are taken and discarded once
a later segment has started. While the next group is also a dropped segment's, they are taken
one per cycle, whether or not a buffer side is free or a finished table waits, except for the
two cycles after each first polarity, in which the block finds where the group that it begins
belongs. Once the next group belongs to a segment that waits for its polarities, they are taken
as that segment's own would be.

After a core reset the block does not know which groups the source still holds. It takes and
discards polarities until one with ``pol_first = 1`` and ``pol_seg`` equal to the ``smp_seg`` of
the first segment started after the reset. At that point the source may still hold the
polarities of at most three older segments, so that none of them carries the same number.

``pol_ready`` is low in these cases:

- no block waits for polarities and no segment has started whose group is still to come,
- a finished autocorrelation table waits for the held table to be free (see *Data flow*),
- for up to four cycles at each block boundary and after a drop, because the port decides from
  registered state,
- for two cycles after each first polarity taken while dropped segments' groups are discarded.

Template
--------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``tpl_valid``
     - in
     - A template tap is present
   * - ``tpl_ready``
     - out
     - The block takes the tap
   * - ``tpl_last``
     - in
     - Marks the last tap of a load
   * - ``tpl_i[11:0]``, ``tpl_q[11:0]``
     - in
     - Template tap, 12-bit I and Q

A load writes taps 0, 1, 2 and so on into the template SRAM and ends with the tap that carries
``tpl_last``. A full load has 256 taps. A shorter one leaves the higher taps as they were, and
a longer one wraps to tap 0. ``tpl_ready`` is low during a core reset and while a segment's
cancellation runs (from the autocorrelation load to the last pass's last write), so every pass
of a segment uses one and the same template. A load that has begun when a cancellation is due
runs to ``tpl_last`` first, and the cancellation waits for it. A segment's cancellation is due
once its last block has passed through every tile. When nothing holds back the replay of that
block (see *Data flow*: its polarities have all come and, for a segment of one block, the
previous result has been read out of the tiles), this is the 4,128th ``clk`` edge after the
edge that takes the segment's last sample: the replay ends 4,101 cycles after that sample and
the drain through the row takes 27 (Grasmere-STS specification, section *Segment rate*). With
a complete template and no load under way, ``tpl_ready`` is low from that edge. A load whose
first tap is taken on an earlier edge, up to the 4,127th, is used for that segment, and one
offered from the 4,128th edge is taken after the segment's last pass. After a core reset and at
power-up the template counts as missing until a load of at least 256 taps has ended with
``tpl_last``, and a cancellation waits for it. A shorter load then writes its taps but does not
make the template complete.

Results
-------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``res_valid``
     - out
     - A result word is present
   * - ``res_ready``
     - in
     - The sink takes the word
   * - ``res_data[39:0]``
     - out
     - Result word
   * - ``res_report``
     - out
     - The word is a report word
   * - ``res_last``
     - out
     - The word is the last of a segment's result

Each segment that is not dropped gives ``8 * TILE_TAPS + 2`` words (258 at 32 taps): the
residual window in tap order, then two report words. ``res_report`` is high on the two report
words, and ``res_last`` on the second. The sink may hold ``res_ready`` low for any time. A
segment's result is never dropped for a stall; a long stall delays the next segment and can
cause a later one to be dropped (see *Overflow*).

.. list-table:: Result words
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - Residual
     - 39:20
     - I, 20-bit
   * -
     - 19:0
     - Q, 20-bit
   * - Report 0
     - 20:0
     - First path magnitude ``|I| + |Q|`` at its selection, unsigned
   * -
     - 28:21
     - First path tap: the lowest tap among the paths that were selected
   * -
     - 33:29
     - Passes run (0 to 16)
   * -
     - 39:34
     - Zero
   * - Report 1
     - 20:0
     - Strongest path magnitude (selected by pass 1), unsigned
   * -
     - 28:21
     - Strongest path tap
   * -
     - 36:29
     - Sequence number: segments started since the core reset, dropped ones included, modulo 256, counting from 0
   * -
     - 38:37
     - The segment's ``smp_seg``
   * -
     - 39
     - Zero

A path is selected when its pass applies a correction, so a pass that stops at THRESHOLD is
not counted among the passes run. When the lowest tap was selected more than once, report 0
gives its magnitude at its first selection. When no path was selected, both taps and both
magnitudes are zero.

AXI4-Lite
---------

The register port is AXI4-Lite on ``axi_clk``, with 8-bit addresses and 32-bit data:
``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[7:0]``, ``s_axi_wvalid``,
``s_axi_wready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``, ``s_axi_bvalid``,
``s_axi_bready``, ``s_axi_bresp[1:0]``, ``s_axi_arvalid``, ``s_axi_arready``,
``s_axi_araddr[7:0]``, ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata[31:0]``,
``s_axi_rresp[1:0]``, and the interrupt ``irq``. The protection signals are not used.

Write address and write data are taken independently, in either order or together. Each
channel holds one request: ``s_axi_awready`` is low while an address waits for its data or
while a response waits, and ``s_axi_wready`` likewise. The write takes effect on the rising
edge at which the second of the two transfers completes (or both together), and the response
is valid from the next cycle until ``s_axi_bready``. A read address is taken when no read data
waits. The data is sampled on the edge of the address transfer and is valid from the next cycle
until ``s_axi_rready``.

When a read address transfer and a write's taking effect fall on the same edge, the read
returns the value from before the write. A read never waits for a write, and neither channel
has priority over the other.

Byte strobes select which bytes are written. An address that names no register reads as zero
and ignores writes, with response SLVERR (2'b10). Every other response is OKAY (2'b00). Address
bits 1:0 are ignored.

.. list-table:: Registers
   :header-rows: 1

   * - Offset
     - Name
     - Bits
     - Access
     - Reset
     - Description
   * - 0x00
     - CONFIG
     - 4:0
     - RW
     - 16
     - PASSES: cancellation passes, 0 to 16. A value above 16 acts as 16
   * -
     -
     - 10:8
     - RW
     - 7
     - BLOCKS_M1: blocks per segment minus one
   * - 0x04
     - THRESHOLD
     - 20:0
     - RW
     - 0
     - The passes stop at a path whose ``|I| + |Q|`` is below this value
   * - 0x08
     - GAIN
     - 15:0
     - RW
     - 0x4000
     - GAIN_I, Q2.14
   * -
     -
     - 31:16
     - RW
     - 0
     - GAIN_Q, Q2.14
   * - 0x0C
     - IRQ_ENABLE
     - 1:0
     - RW
     - 0
     - Enables for the STATUS bits of the same position
   * - 0x10
     - STATUS
     - 0
     - W1C
     - 0
     - DONE: a segment's last result word was taken
   * -
     -
     - 1
     - W1C
     - 0
     - DROP: a segment was dropped (overflow, early ``smp_start``)
   * - 0x14
     - COUNTS
     - 15:0
     - RO
     - 0
     - Segments whose result was taken, modulo 2^16
   * -
     -
     - 31:16
     - RO
     - 0
     - Segments dropped, modulo 2^16
   * - 0x18
     - MAX_PASS
     - 7:0
     - RO
     - 0
     - Longest cancellation pass since the core reset, in ``clk`` cycles. Only passes that
       apply a correction count

Unlisted bits read as zero. CONFIG, THRESHOLD and GAIN are latched for a segment on its
``smp_start``, so you can write the next segment's settings at any time during the current one.
A write that takes effect on the edge that takes the ``smp_start`` sample, or earlier, applies to
that segment, and a later one to the next. Write GAIN in one access, because both halves are
latched together.

STATUS, COUNTS and MAX_PASS belong to the core domain. A read whose address is taken at least
two ``clk`` edges after the transfer of a segment's last result word sees its DONE and count.
A read whose address is taken at least three ``clk`` edges after the edge that takes the
sample that drops a segment (an early ``smp_start``, or the first sample of a block that
overflows) sees DROP and the count. A write of 1 to a STATUS bit clears it on the ``clk`` edge
after the one on which the write takes effect, and a bit that is set on either of these two
edges stays set. ``irq`` follows ``STATUS & IRQ_ENABLE`` on the first ``axi_clk`` edge after
either changes.

Scan
----

``scan_en`` selects shift, and ``scan_in[6:0]`` and ``scan_out[6:0]`` are the seven chains.
Chains 0 to 3 run through the tiles, chains 4 and 5 through the top's ``clk`` flops, and
chain 6 through its ``axi_clk`` flops. ``scan_en`` also forces every clock gate open. In
functional mode, ``scan_en`` must be 0.

Data flow
---------

The buffer has two sides, each four ``fakeram_256x64`` and 512 polarity flops, and each block
takes the next side in turn. Sample ``n`` of a segment feeds tap ``k`` of pulse ``p`` when
``n = 8p + k``, so each tap's accumulator holds ``C[k] = sum_p pol[p] * x[8p + k]``, where a
positive pulse adds the sample, a negative one subtracts it, samples beyond the segment's end
count as zero, and each sum saturates at -2^19 and 2^19 - 1 after every addition.

A block is replayed into the tiles when its 4,096 samples and its 512 polarities are all stored
and, for a segment's block 0, when the previous segment's result has been read out of the
tiles. The polarity autocorrelation ``R[m] = sum_p pol[p] * pol[p + m]`` (``m`` = 0 to 31,
pairs with both pulses inside the segment) is accumulated as polarities arrive. When a
segment's last polarity has arrived, its table moves into a held table; if the held table is
still in use, the finished table waits and ``pol_ready`` stays low until it can move.

Configuration moves with its segment through three descriptors: the segment being filled, a
full segment waiting for its replay, and the segment being replayed or cancelled.

Overflow
   When a block's first sample needs a buffer side whose previous block has not finished its
   replay, the segment being filled is dropped: DROP is set, the count of dropped segments
   rises, its samples are ignored until the next ``smp_start``, its polarities are discarded
   (see *Polarities*), its autocorrelation table is discarded, and a replay of it that has
   begun is stopped. The tiles then clear their entries before the next replay. The segments
   ahead of it are not touched. This covers a long output stall, polarities that come late,
   and three segments in flight with one block each.

Cancellation
------------

After a segment's last block has passed through every tile, the block loads the segment's
table into the tiles and runs up to PASSES passes. Each pass finds the tap ``d`` with the
largest ``|I| + |Q|`` (21 bits), taking the lowest tap on a tie. If that magnitude is below
THRESHOLD, the passes stop. Otherwise the template tap ``T[d]`` is read and scaled by the gain:

``a_i = (g_i * T_i[d] - g_q * T_q[d] + 2^13) >> 14``

``a_q = (g_i * T_q[d] + g_q * T_i[d] + 2^13) >> 14``

with an arithmetic shift, which rounds to nearest with ties up. ``a`` is 15-bit. Then every tap
``k = d + 8m`` inside the window is corrected:

``C_i[k] = sat(C_i[k] - a_i * R[|m|])`` and ``C_q[k] = sat(C_q[k] - a_q * R[|m|])``

where ``sat`` limits to -2^19 and 2^19 - 1. A pass lasts at most 56 cycles from the start of
its search to the last corrected tap written. MAX_PASS gives the number of cycles between the
start of one pass's search and the point where the next pass's search can start.

Tile interface
--------------

The tile ``sts_tile`` has the parameter ``TILE_TAPS`` (24 or 32), ``LANES = TILE_TAPS / 8``
accumulate lanes, and one service port. Every input is registered at the tile's edge, and
every output leaves from a flop.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Description
   * - ``west_valid``, ``west_first``, ``west_i[7:0]``, ``west_q[7:0]``, ``west_pol_sign[7:0]``, ``west_pol_live[7:0]``
     - west
     - Sample stream in
   * - ``east_*``, same widths
     - east
     - The same stream, exactly two cycles later
   * - ``svc_op[2:0]``, ``svc_tap[7:0]``, ``svc_amp_i[14:0]``, ``svc_amp_q[14:0]``
     - north
     - Service command, one cycle each
   * - ``acf_valid``, ``acf_lag[4:0]``, ``acf_value[13:0]``
     - north
     - Autocorrelation table load
   * - ``srch_valid``, ``srch_mag[20:0]``, ``srch_tap[4:0]``
     - north
     - Search result, or clear done
   * - ``rd_valid``, ``rd_i[19:0]``, ``rd_q[19:0]``
     - north
     - Readout data
   * - ``clk``, ``rst_n``, ``tile_index[2:0]``
     - north
     - Clock, synchronous reset, position in the row
   * - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - north
     - Scan

Stream
   ``west_first`` marks sample 0 of a segment. Samples are counted from it, and each group of
   eight samples starts at a sample whose count is a multiple of 8. On a group's first sample,
   bit ``t`` of ``west_pol_sign`` and ``west_pol_live`` give the polarity and presence of pulse
   ``G - LANES * t`` for tile ``t`` in group ``G``. On other samples these bits are ignored.
   On the segment's first sample the tile clears every lane's live bit before the entering
   pulse takes its lane. A live lane of age ``g`` (groups since its pulse entered) adds or
   subtracts each sample into entry ``8g + (n mod 8)``. A lane's writes finish within 6 cycles
   after its sample entered the west edge. A new ``west_first`` must come at least 3 cycles
   after the previous stream's last sample. One that comes one or two cycles after that
   sample reads entries that the previous stream is still writing, and those updates are lost.

Service operations
   .. list-table::
      :header-rows: 1

      * - ``svc_op``
        - Operation
      * - 0
        - Idle
      * - 1
        - CLEAR: write zero into every entry, then one cycle of ``srch_valid`` with zero
          magnitude and tap
      * - 2
        - SEARCH: read every entry, then one cycle of ``srch_valid`` with the largest
          ``|I| + |Q|`` and the lowest local tap of that value
      * - 3
        - CORRECT: ``svc_tap`` is the global tap ``d``, ``svc_amp_*`` is ``a``. Correct the
          local entries ``i = (d mod 8) + 8j`` with ``m = (TILE_TAPS * tile_index + i - d) / 8``
      * - 4
        - READ: ``svc_tap[4:0]`` is a local entry. Return it on ``rd_*`` and write zero into it

   A SEARCH may follow a CORRECT on the next cycle; it reads each entry after that entry's
   correction. Any other command must come at least 6 cycles after a CORRECT. READs may come
   on every cycle and return in order, at a fixed latency. No other command may start while a
   CLEAR or SEARCH runs, and the next command may come in the cycle after its ``srch_valid``.
   No command may be given while samples are in the tile or within 8 cycles before the first
   sample of a replay, and a CLEAR or SEARCH must have reported on ``srch_valid`` before the
   first sample of a replay enters.

   After every reset the tile runs a CLEAR by itself and reports it on ``srch_valid``. A reset
   stops every command in flight, but the tile still takes a command on the last edge of a
   reset and runs it afterwards. A READ given then returns its data after the reset (zero,
   because the reset clears every entry).

``acf_valid`` writes ``R[acf_lag]``. The top loads all lags before the first pass of a
segment.
