Grasmere-STS design review
==========================

The specification was reviewed before design work by working concrete cases through it. Rows
R1 to R8 are the findings of the first review, and S1 to S6 those of a second review of the
corrected specification. Each of their fixes is in the specification or in Grasmere-STS
interface. Rows B1 to B7 are faults that the sign-off runs and the project's checks found in the
built design, with fixes in the flow, the constraints or the testbench. A fix that a rebuilt
level has still to confirm says so; ``signoff/pending`` lists any miss still open. A bench run
is named by its plusarg, and ``runs/`` holds the records of layout and synthesis runs.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 33 18

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - At the start of a second back-to-back segment, three lanes of every tile still held live
       pulses of the first segment and added its polarities times the new samples into entries
       8 to 31 for three groups.
     - high
     - On ``west_first`` each tile clears every lane's live bit before the entering pulse takes
       its lane.
     - ``+test=workload``
   * - R2
     - With one-block segments, the next segment's polarities are complete long before the
       current segment's passes run, so loading its table at its last pulse gave the current
       passes the wrong ``R``.
     - high
     - A finished table moves into a held set and is loaded into the tiles when its own
       segment's cancellation begins. A table that finds the held set busy waits, with
       ``pol_ready`` low.
     - ``+test=back_to_back``
   * - R3
     - A core reset in mid-replay left the partial sums in the register files, because no entry
       is clocked while no write selects it, and the next segment accumulated onto them.
     - high
     - Entries have no reset. Every tile runs a CLEAR after every reset, and no replay starts
       until all tiles have reported it.
     - ``+test=core_reset``, and the four-state simulation after reset (``make four-state``:
       no unknown control output in 482 cycles)
   * - R4
     - Settings written during a segment for the next one were latched at the next
       ``smp_start`` while the current segment's last block and passes were still to run, so
       it was cancelled with the wrong gain and threshold. Clearing the feeder window at that
       ``smp_start`` would also have cut 28 pulses from the last block's replay.
     - high
     - Configuration is latched at ``smp_start`` into a descriptor that travels with its
       segment. The feeder clears its window when the replay of a segment's block 0 starts.
     - ``+test=back_to_back``
   * - R5
     - At ``TILE_TAPS = 40`` a tile reads 40 entries in each search, so a pass takes
       44 + 4 + 5 + 2 + 7 = 62 cycles against the limit of 56, and the 256-tap template cannot
       cover a 320-tap window.
     - medium
     - ``TILE_TAPS`` is 32 or 24, with every width and bound derived from it. The first
       synthesis sets the value. A count off its estimate corrects the specification's size,
       and the tile is neither padded nor cut.
     - First tile synthesis in ``runs/`` (24,811 cells at 32 taps), ``+test=pass_pair``
       (exactly 46 cycles between searches), ``make pass-timing`` (54 cycles a pass)
   * - R6
     - A gain of ``-2 - 2j`` (0x8000, 0x8000) on the template tap ``-2048 - 2048j`` gives an
       amplitude of 8,192, which wrapped to -8,192 on a 14-bit bus, so the pass added the path
       instead of removing it.
     - medium
     - The amplitude ``a`` and ``svc_amp_i``, ``svc_amp_q`` are 15-bit signed, in the RTL and
       in the model.
     - ``+test=saturation``
   * - R7
     - At FF the 100 ps skew limit allowed a boundary path to be captured 100 ps after launch.
       Hold then needed about 130 ps of data delay against about 70 available, on every
       stream, feeder, station and scan bit that crosses a 12 um channel, about 900 in all.
     - medium
     - On every boundary path the launching and capturing clock arrivals differ by at most
       30 ps at SS and FF, and tile inputs close hold for data 60 ps early.
     - ``make flat-timing``, boundary report at SS and FF. On the release build (1191e03) it
       passes at FF (21.8 ps) and misses at SS (33.6 ps), see B5; at 40fcdaa it passes at SS
       (24.4 ps) and FF (19.9 ps)
   * - R8
     - The locked ceilings of 52,000 tile cells and 34,000 top cells are twice the estimates,
       so a 70,000-cell tile would pass the size check while needing an 88 x 177 um core and a
       788 um row.
     - raised as high, not adopted
     - The ceilings are twice the estimates on purpose, because the choice of synthesis script
       alone can change the cell count of one RTL by a factor of 1.3 to 1.8. The size is held
       by the project's own count at first synthesis against 26,000 and 17,000, and a larger
       count shows at once in the outline, which is derived from the synthesized area.
     - First synthesis of each level in ``runs/``. The tile's 24,811 cells were within its
       estimate, and the top's own 28,071 against 17,000 corrected the planned size in
       Grasmere-STS specification, *Sizes and margins*
   * - S1
     - The polarity stream had no segment marker. After a core reset the source's remaining
       polarities of the old segment were taken as the next segment's, and every later segment
       was misaligned.
     - high
     - ``pol_first`` and 2-bit segment numbers on both streams (``smp_seg``, ``pol_seg``). Each
       segment started, dropped ones too, owns one polarity group, and the groups are matched
       to the segments in start order. A dropped segment's group is discarded once a later
       segment has started, whether or not a buffer side is free. After a core reset the first
       group is found by its number.
     - ``+test=core_reset``, ``+test=overflow``, ``+test=realign_stall``,
       ``+test=realign_late``
   * - S2
     - A segment dropped during its first replay left its partial sums in the tiles, and the
       next segment accumulated onto them.
     - high
     - A drop stops a begun replay and discards the segment's autocorrelation sums, and the
       tiles clear their entries before the next replay.
     - ``+test=overflow``
   * - S3
     - A template load arriving during a segment's cancellation changed the template between
       passes, so one segment was cancelled with parts of two templates.
     - high
     - ``tpl_ready`` is low during a segment's cancellation, and a load that has begun runs to
       ``tpl_last`` before the cancellation starts.
     - ``+test=template``
   * - S4
     - When polarities came late, a replay could start before its block's polarities were
       stored and give wrong sums, or the block could be overwritten by a later fill before its
       replay.
     - high
     - A replay waits for all samples and polarities of its block. A side needed again before
       its replay has finished drops the segment being filled, with DROP set.
     - ``+test=overflow``
   * - S5
     - One-block segments can have three segments in flight. With two descriptors the third
       segment's ``smp_start`` overwrote the settings of the segment waiting for its replay.
     - high
     - Three descriptors: the segment being filled, a full segment waiting for its replay, and
       the segment being replayed or cancelled.
     - ``+test=overflow``, ``+test=back_to_back``
   * - S6
     - The top's IR-drop analysis had no load for the eight tiles, so their current through the
       top's M7 to M9 grid was missing from the top's 2% share.
     - medium
     - Each tile's own power from its workload analysis is applied as a load at its M6 pins in
       the top's analysis.
     - ``ir`` in the top's whole sign-off run, which counts every tile with the power of its
       own workload run: 0.72% worst drop on VDD against 2%. The SRAM loads are stated
       figures, so the drop is an estimate
   * - B1
     - The tile's core was sized from the synthesized cell area, 3,052.5 um2, before the
       floorplan swapped 2,725 plain flops for scan flops, so placement started at 55.4% of a
       54.16 x 108.27 um core against 52%.
     - medium
     - The core is sized from the cell area after the scan swap, 3,251.1 um2 / 0.52 at 1:2: a
       core of 55.89 x 111.78 um, a die of 58.05 x 116.10 um (6,739.6 um2) and 52.0% at the
       start of placement. The floorplan check and the tile's goals pass on the rebuilt tile
       (runs/closure.rst).
     - ``make tile-metrics``, the floorplan check (``make tile-check``, in CI), and the
       sign-off goal of 6,600 to 6,880 um2 for the tile's die
   * - B2
     - ``scan_out[5]`` and ``scan_out[6]`` of the top are the nets of their chains' last flops,
       which also drive functional logic, with no port buffer, so the top's whole sign-off run
       failed ``electrical`` on ``port_buffers``.
     - medium
     - Each ``scan_out`` and ``scan_in`` gets its own buffer in the top's chain stitching. The
       floorplan check finds one buffer for each on the placed top; the top's whole run on the
       rebuilt top is still to confirm it.
     - ``electrical`` in the top's whole sign-off run
   * - B3
     - ``scan_in[0]`` reached tile 0's first scan flop through the tile's ten hold buffers on
       its ``scan_in``, and flat timing missed setup in ``func`` at SS by 12.1 ps on that path.
     - medium
     - Each tile chain starts with a station-0 flop at the top, so that every chain enters a
       tile from a top flop. On the first pass's placed top the head-to-tile path had +624.8 ps
       of setup. Flat timing of the release build (1191e03) reports no ``scan_in`` path among
       its worst; its remaining setup miss is ``scan_en``'s, see B4.
     - ``make flat-timing``, setup in ``func`` at SS, and ``make top-scan``
   * - B4
     - Both top SDCs held ``scan_en`` constant (0 in ``func``, 1 in ``shift``), so no stage
       built or timed its tree. The port drove 5,119 scan enables and eight tile pins on one
       net, with 211 ns of slew at the far enables, until the first ECO round lifted the case
       analysis in its own session.
     - medium
     - ``scan_en`` is timed as in the tile, hold in ``func`` and setup and hold in ``shift`` at
       100 MHz. Placement's repair builds its tree: 119 buffers on the first pass's placed top,
       against the ECO's 253. On the release build (1191e03) flat timing missed its ``func``
       setup into the ``axi_clk`` flops, timed against the nearest ``clk`` edge, by 2.7 ps at
       SS, behind a hold buffer of the ECO round with a 309 ps edge. Since f9e83ef that path is
       bounded by one ``axi_clk`` period from the pin, since the pin is static in ``func``
       (runs/closure.rst).
     - Setup, hold and ``electrical`` in the top's whole sign-off run, in both modes
   * - B5
     - After three ECO rounds on the routed top, review finding R7's boundary window was still
       missed by 31.6 ps at SS on 19 of 1,606 tile pins. The feeder's flops launch into tile 0
       about 31 ps after tile 0's capturing flops, which a delay at the top's registers cannot
       mend.
     - medium
     - The top's clock-tree stage clocks the 1,074 top registers on tile paths from small trees
       on their tile's own trunk net, shifted into the boundary windows from the tile's views,
       before routing (runs/closure.rst). Open: flat timing of the release build (1191e03)
       reads 33.6 ps at SS. The windows hold for an ideal edge at the tile's clock pin, and the
       real 34 to 39 ps edges put the tile's registers about 6 ps later than the windows do; a
       trial that counted the edge was worse at the final stage and is not in the flow. The
       d8bd300 build reads 63.3 ps at one far register (station 7's ``core_srch_valid``) and at
       most 27.5 ps at every other pin (runs/closure.rst). Closed at 40fcdaa: the ECO round
       moves far leaves up whole and the repair round delays early registers on its routed
       wires; ``make signoff`` there reads 24.4 ps at SS and 19.9 ps at FF.
     - ``make flat-timing``, boundary report at SS and FF
   * - B6
     - A mutant that inverts ``search_start`` in the tile's read-issue condition
       (``tile_service.sv``, line 117) starts the first pass of each segment one cycle late, so
       MAX_PASS reads 47, and the bench, which held the pass only to the limit of 56 cycles,
       passed.
     - low
     - The specification gives the exact pass length at 32 taps (46 cycles between searches),
       and the bench holds MAX_PASS and the latency of 16 passes to it.
     - ``+test=pass_pair`` and the MAX_PASS check at the end of every run. The tile's mutant
       run catches it in ``+test=ties``
   * - B7
     - The top's whole sign-off run at 833b99f read 321.1 ps of slew at SS against the
       library's 320 ps at six scan enables of feeder flops, on a ``scan_en`` branch that the
       ECO round had repaired before its changed nets had wires.
     - low
     - The repair round, on the ECO round's routed wires, repairs slew and capacitance with a
       10% margin (4 buffers on the 40fcdaa build, worst slew then 318.1 ps).
     - ``electrical`` in the top's whole sign-off run, both modes
