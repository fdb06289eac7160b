Polarity realignment and template completeness
==============================================

Two faults in the frozen RTL let one segment be correlated with another segment's polarities
and let a short template load count as complete. Both were fixed in one change (bf70a80), and
the testbench gained three runs that fail without it.

Polarities of dropped segments
------------------------------

The input stage took polarities only while a buffer side that a segment had claimed still
waited for them and no finished table waited. A segment dropped at its first sample because no
side was free never claimed a side, so its polarities stayed at the source. The match then
compared only ``pol_first`` and the 2-bit ``pol_seg``, so with four or more segments' polarities
queued the oldest group with the new segment's number was taken as its own. After a long output
stall that dropped segments 3 to 7 (numbers 3, 0, 1, 2, 3), segment 8 (number 0) was correlated
with segment 4's polarities, and a source four segments late gave the same result.

The repaired input stage gives every segment that it starts an 8-bit tag in start order, and
each polarity group that begins with ``pol_first`` belongs to the oldest segment whose group has
not begun. A dropped segment's group is taken and discarded once a later segment has started,
whatever the sides and the table do, one take every third cycle, so that each take is decided
before the next one, which may begin a group whose segment has not started. After a core reset
the first group is still found by its number.

Template after a reset
----------------------

Any load that reached ``tpl_last`` made the template complete, so after a core reset a 10-tap
load let the next cancellation run on taps 0 to 9 of the new load and taps 10 to 255 from before
the reset. The template store now counts a load as complete only when its 256th tap was taken
before or with ``tpl_last``.

Bench runs
----------

``realign_stall``, ``realign_late`` and ``template_reset`` were added to the testbench. On the
RTL before the change (aae0f40's input stage and template store, the rest as at bf70a80) the nine
earlier runs passed and the new ones failed (``signoff run --only design,bench``)::

    FAIL  bench        13 of 16 items passed, 51 s
      fail run/test=realign_stall: ... ERROR: cycle 41280: start of segment 5, during the stall:
           segment 3 had 0 of its 512 polarities taken
      fail run/test=realign_late: ... ERROR: cycle 9729: last sample of the full segment:
           segment 132 had 366 of its 512 polarities taken
      fail run/test=template_reset: ... ERROR: cycle 13223: segment 0 tap 3: got I 524287
           Q -176412 (report 0 last 0), expected I -326758 Q 262372

Later in the same stall run the first wrong result word shows the fault itself:
``cycle 83063: segment 8 tap 0: got I 147 Q -145, expected I 171 Q -91``. On bf70a80 all twelve
runs pass, and ``signoff run --only lock,design,bench,coverage,mutants`` gave::

    PASS  bench        16 of 16 items passed, 82 s
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed

Line coverage is 98.9% (1,039 of 1,051) and branch coverage 98.1% (459 of 468), as before the
change. A first mutant draw left ``start_tag[5]`` stuck at 0 alive, because no run started more
than 25 segments after a reset. ``realign_late`` now starts 132 short segments ahead of its four
cut ones, so the tag passes 128, and catches it. The survivors are the four listed in the
README.

A ``pol_ready`` monitor over the nine earlier runs found ``pol_ready`` low for at most one cycle
at a time while a block waited and no finished table waited, and for four cycles when a
segment's last polarity was followed at once by the next one's first while the finished table
moved into the held table. The interface's *Polarities* section gives four.

Not reached by any run: a segment's first polarity taken on the edge of its own ``smp_start``
while the group of the segment that this start drops is still live (``input_stage.sv``, the
``start_slot`` branch of ``polarity_owner``). The bench's polarity source offers a first
polarity one edge after the start.

Discard rate of dropped segments' polarities
--------------------------------------------

The input stage of bf70a80 took a dropped segment's polarities one every third cycle while the
next group was also a dropped segment's, since ``pol_ready`` waited after every take until that
take had been decided. Two segments of eight blocks cut after a few samples, each by the next
one's start, then left 8,192 polarities ahead of a full segment's, and took about 16,300 cycles
to discard: the full segment's first block could not be replayed before its third block needed
the buffer side, so it was dropped. The input stage of aae0f40 had taken the same leftovers in
about 8,140 cycles.

Only a first polarity moves the input stage on to the next group. While the current and the
next group both belong to dropped segments that have started, a polarity in the next cycle
either goes on the current group or begins the next one, and both are discarded. ``pol_ready``
now stays high in that state and is low only for the two cycles after each first polarity taken,
until the group that it begins has been placed. The start-order tags and the check of the first
group after a core reset are unchanged.

``realign_late`` gained the case: two segments of eight blocks with PASSES 4, cut after 13 and 7
samples, then a full one, with both cut groups offered in full. Both groups must be taken within
8,500 cycles of the full segment's start, and the full segment must give its result. On the
input stage before the change (the rest of the RTL and the bench as in this change), built with
the sign-off command's Verilator options::

    ERROR: cycle 18270: 8500 cycles after the start of segment 139: segment 137 had 2871 of its 4096 polarities taken
    ERROR: cycle 18270: 8500 cycles after the start of segment 139: segment 138 had 0 of its 4096 polarities taken
    ERROR: cycle 207456: watchdog: run realign_late still going after 207456 cycles
    BENCH FAIL

With the change the run passes in 83,036 cycles, the full segment's result complete at cycle
80,018, and the other eleven runs pass. At 3a250db ``signoff run --only
lock,design,bench,coverage,mutants`` gave::

    PASS  bench        16 of 16 items passed, 246 s
            note: the runs took 42 s in all; over 40 s makes gatesim and mutants slow
    PASS  coverage     3 of 3 items passed, 256 s
    PASS  mutants      2 of 2 items passed, 711 s

Line coverage is 98.9% and branch coverage 98.1%, as before, and the four survivors are those
listed in the README. The twelve runs took 41.7 s of simulation, over the 40 s that the command
advises (a note, not a failure); at bf70a80 they took 38.1 s. The longer ``realign_late`` runs
73,000 cycles more.

Pass timing
-----------

The bench's ``FIGURE pass_cycles`` was the difference in first-word latency between 16 passes
and none, divided by 16: the 46 cycles from one SEARCH to the next, which MAX_PASS also gives.
It left out the corrections that end a pass, and the sign-off bench may not probe inside the
design (``design`` failed ``bench/inside`` on a trial probe). ``make pass-timing`` now wraps the
testbench, probes the RTL, and times every pass of every run from the edge on which the pass
control issues its SEARCH to the edge on which the last tile register file takes the pass's last
correction. It also checks that every tile writes each of its four lane entries once a pass. In
``make signoff`` at 270f3ec::

    pass_timing: longest pass 54 cycles (test=workload), limit 56, from 12 runs with passes
    pass_timing: PASS

All 469 passes took 54 cycles. On scratch copies of the RTL, not committed, the check failed as
it should: with each correction's register-file write made three cycles late in
``tile_service`` every bench run still passed and MAX_PASS still read 46, while the pass timing
reported ``pass 1 took 57 cycles, more than 56``, and with the correction lane five cycles longer
it read 59. The goal ``bench_max_pass_cycles`` stands in ``signoff/pending`` as a ``tool:`` row
with this check beside it.
