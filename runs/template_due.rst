When a cancellation is due
==========================

A one-line fault in the segment control, line 213 of ``rtl/top/segment_control.sv`` with
``if (timer_done)`` inverted, passed every run of the testbench. It cuts the drain after a
segment's replay from 25 cycles to one. The table load, the passes and the readout then come
24 cycles earlier, and the ports show it only in their timing: ``tpl_ready`` falls 4,104
cycles after the segment's last sample instead of 4,128, every result word comes 24 cycles
earlier, and a template load that begins in those 24 cycles waits for the end of the
cancellation instead of being used by it. The results stay right: by the RTL's own count, 2
cycles a tile and 6 for the last lane write, the last sample is written 22 cycles after the
replay, and the table load of 33 cycles still ends after that. No run held
either time to a figure: ``pass_pair`` compares two latencies, and the template case measured
its offers from its own first segment.

Test
----

Grasmere-STS interface, section *Template*, now gives the edge on which a cancellation is due
when nothing holds back the replay of the segment's last block: the 4,128th ``clk`` edge after
the edge that takes the last sample, the 4,101 cycles of the replay and the 27 of the drain
that Grasmere-STS specification, section *Segment rate*, counts. The ``template`` case
(``tests/make_cases.py``) has a sixth segment, cancelled with template 0 after a segment
cancelled with template 3, and the bench

- offers that segment its own template so that the first tap is taken on the 4,127th edge
  after its last sample, and fails at once if it is not taken; the segment's result words must
  then be those of template 0,
- requires every other cancellation of the case to take ``tpl_ready`` low exactly on the
  4,128th edge after its segment's last sample, and the sixth one only after its load ended.

Runs
----

``make pass-timing`` on the RTL of 0e389e7 passed all twelve runs (the template run now has
96 passes, the longest 54 cycles, as before). The same script with the faulty copy of
``segment_control.sv`` named on its command line (``bash scripts/pass_timing.sh
<copy>/segment_control.sv``) failed the template run alone, with 69 errors::

    ERROR: cycle 53386: template offered at cycle 53385, 4127 cycles after the last sample of segment 5, not taken
    ERROR: cycle 54159: segment 5 tap 4: got I 9823 Q 4638 (report 0 last 0), expected I -77 Q 588
    bench: 69 errors in run template after 57468 cycles

The other errors are 61 more of segment 5's result words, the five cancellations that fell 24
cycles early, and the sixth one falling before its load ended. The eleven other runs passed
on the faulty copy, as they do on the RTL.

``make ci`` in a clean clone of 0e389e7, with an empty ``HOME`` and ``CI_JOBS=5``, gave 13
passed, 0 failed in about 13 minutes. Its ``signoff run --only
lock,design,bench,coverage,mutants`` on the top gave::

    PASS  bench        16 of 16 items passed, 82 s
    PASS  coverage     3 of 3 items passed, 112 s
    PASS  mutants      2 of 2 items passed, 611 s

with 28.5 s of simulation for the twelve runs, line coverage 98.9% (1,039 of 1,051), branch
coverage 98.1% (459 of 468), 27 of 30 mutants caught and 19 of 20 in control. The four
survivors are those that the README lists. The sign-off command's own draw of 50 mutants does
not hold the fault of line 213, so it cannot show the change.

Not checked
-----------

The due edge is held to 4,128 cycles only on the template case's one-block segments, whose
replay nothing holds back. No run checks it on a segment of several blocks, nor how much later
a cancellation is due when an earlier segment holds the tiles.
