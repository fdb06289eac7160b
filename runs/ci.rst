Continuous integration time
===========================

The requirements aim CI at 20 minutes. The run of 72ac4cb in runs/clean_rebuild.rst is recorded
at about 36 minutes with ``CI_JOBS=4``, beside the top's sign-off run. Its console output and
step logs run from 20:18:37 to 20:36:34, 18 minutes of steps, and do not show where the rest of
the 36 minutes went. The profile below comes from those logs and stage stamps.

.. list-table:: CI of 72ac4cb by step
   :header-rows: 1

   * - Step
     - Seconds
     - Threads
   * - lock, model tests, vectors, four-state simulation
     - 16
     - 1
   * - top function run (bench 155 s, coverage 154 s and mutants 672 s, side by side)
     - 675
     - 4 jobs
   * - tile function run
     - 58
     - 4 jobs
   * - tile flow in the background: synthesis 135, floorplan 29, power grid 48, global
       placement 324, placement 91, shift-mode check 41
     - 671
     - 4
   * - tile early run
     - 74
     - 4 jobs
   * - top synthesis: three tile views 59, synthesis 116
     - 176
     - 4
   * - top early run
     - 76
     - 4 jobs
   * - floorplan check on a bad target file
     - 2
     - 1

These steps wasted time:

- Every flow step after the function checks ran one after the other (386 s with the tile
  function run), although the tile early run, the top's synthesis and the top early run need
  only the placed tile, which was ready 18 s before the function checks ended.
- The flow's OpenROAD stages took four threads beside signoff's four jobs. Global placement
  takes as long on one thread (302 s in the trial below) as on four, since its timing repair
  and routability passes run on one.
- The top's synthesis wrote the tile's views at three corners. It reads the abstract and the
  slow view alone, and the early run on its netlist reads none.
- The background flow wrote its log to the file of the step that later read it, so the step
  emptied the log before printing it and the flow's stage lines were lost.

The mutant run takes about two thirds of CI's processor time. Each of its 50 mutants first gets
signoff's equivalence proof, which ends at its 20 s limit for almost every mutant, and then the
bench runs, shortest first: 35 of the 46 mutants caught fall to ``pass_pair`` in one or two
seconds. The runs are the specification's own, so neither part is shortened.

Changes
-------

CI now runs two lines side by side. The flow line builds the tile through placement, checks it,
runs the bad-input check and the tile early run, then synthesizes the top and runs its early
run. The function line runs the lock, model, vector and four-state steps and the two function
runs. ``CI_JOBS`` is shared: a quarter, at least one thread, goes to the flow and the rest to
the function runs. The tile flow and its check are two steps, each with its own log, so CI
counts 12 steps. The top's synthesis in CI writes the abstract and the slow view only
(``TOP_VIEW_CORNERS=ss``). No check was dropped.

Trial
-----

The same scripts, before the change to the views, in the working checkout at 5cf10fc with
``CI_JOBS=3`` and an empty ``build/``, while other runs kept the machine's load average at 17 to
21 on 15 cores: 12 of 12 steps passed in 21 minutes 51 seconds.

.. list-table:: Trial by line
   :header-rows: 1

   * - Line
     - Steps and seconds
     - Total
   * - flow, one thread
     - tile flow 518 (global placement 302), tile check 140, bad-input check 1, tile early
       run 168, top synthesis 179, top early run 156
     - 1,162 s
   * - function, two jobs
     - lock, model, vectors and four-state 14, top function run 1,221, tile function run 77
     - 1,312 s

The whole run used 60.8 minutes of processor time (59.1 user, 1.7 system), so three threads
cannot take it much below 20 minutes. The top function run, with its mutants, sets the length.

Clean clone
-----------

``.ci/run`` in a fresh clone of 1ca99dc with an empty ``HOME``, an empty ``build/`` and
``CI_JOBS=3``, with the machine's load average at 13 to 24 from other runs: 12 of 12 steps
passed in 20 minutes 37 seconds (``real 20m36.555s``, 57.3 minutes of processor time).

.. list-table:: Clean clone by step, seconds
   :header-rows: 1

   * - Step
     - Before (72ac4cb)
     - After (1ca99dc)
   * - lock, model tests, vectors, four-state simulation
     - 16
     - 13
   * - top function run (mutants)
     - 675 (672)
     - 1,161 (1,159), two jobs
   * - tile function run
     - 58
     - 62, two jobs
   * - tile flow, synthesis to global placement
     - 536
     - 484, one thread, beside the function runs
   * - placement, shift-mode check and floorplan check
     - 135
     - 129
   * - tile early run
     - 74
     - 182, one job
   * - top synthesis
     - 176 (three views)
     - 113 (slow view only)
   * - top early run
     - 76
     - 141, one job
   * - whole run
     - 18 minutes of steps on eight threads
     - 20.6 minutes on three threads

::

    ci: flow: tile_flow: passed in 484 s
    ci: flow: tile_check: passed in 129 s
    ci: flow: floorplan_check_bad: passed, the bad input failed with 'FAIL settings utilization'
    ci: flow: tile_early: passed in 182 s
    ci: flow: top_synth: passed in 113 s
    ci: flow: top_early: passed in 141 s
    ci: top_function: passed in 1161 s
    ci: tile_function: passed in 62 s
    ci: failed steps: none
    12 passed, 0 failed

The flow line ended after 17.5 minutes, and the top function run set the length. Its mutants
left the four survivors that the README argues, and its figures were
``bench_segment_cycles=65536 bench_pass_cycles=46``. Most of the flow line runs on one thread
whatever the count, so with more threads it would set the length instead. No run with more
than three threads was made.

The same ``.ci/run`` with an empty ``HOME`` and ``CI_JOBS=3``, in a clean clone of f2c82b0 with
its own empty ``build/``, ran beside the top's detailed route (ten threads) and a trial ECO
route (six threads): 12 of 12 steps passed in 26.0 minutes. The flow line took 672, 215, 178,
148 and 158 s (tile flow, its check, tile early run, top synthesis, top early run), and the top
function run 1,462 s; the longer times against the run above come from the 16 threads of the
routes beside it.

At 7b8d0b6, after the repair of the polarity match and the new pass timing, ``.ci/run`` with an
empty ``HOME`` and the default ``CI_JOBS`` of 8 ran in a clean clone beside the top's clock-tree
and global-route stages (four threads): 13 of 13 steps passed in about 15 minutes. The pass
timing took 106 s and the top function run 502 s. The top function run's figures were
``bench_segment_cycles=65536``, 98.9% of lines, 98.1% of branches, 90% of mutants and 95% of
control mutants, and its twelve runs took 38.1 s of simulation against the 40 s that the
sign-off command allows for all of them together. The bench no longer prints a pass figure,
because the pass length is measured by ``make pass-timing``.
