CI time
=======

CI used to run its fifteen steps one after another. Each step was timed from a
clean build folder at commit df1d3c7; the steps were then split into lanes that run
side by side and trimmed what the placed slice does for the full flow only
(commits 7a00620 and e0e0ccf). Every step still runs and still fails CI when
it fails.

Both measurements were taken on 22 December 2026 on the shared development
machine, with ``nice -n 10``, while other flow runs took about 16 threads.
The load average was 8 to 19 during the first and 22 to 28 during the second.
Wall times are therefore longer than on an idle machine, and CPU times are the
better guide to the size of a step.

Where the time went
-------------------

Steps one by one at df1d3c7, wall and CPU (user and system, children
included) from ``/usr/bin/time``:

.. list-table::
   :header-rows: 1

   * - step
     - wall (s)
     - CPU (s)
   * - lock
     - 0.6
     - 2.1
   * - top-unit
     - 32.3
     - 73.6
   * - slice-smoke, engine-unit, regs-unit
     - 30.5
     - 88.0
   * - xcheck, xcheck-selftest
     - 3.9
     - 3.6
   * - bench-top (lock, design, bench, coverage, mutants)
     - 632.0
     - 2810.4
   * - bench-slice (lock, design, bench, coverage)
     - 137.7
     - 518.9
   * - flow-slice (through placement, three views)
     - 471.8
     - 840.3
   * - floorplan-slice, floorplan-selftest
     - 4.9
     - 5.0
   * - synth-top
     - 29.9
     - 30.1
   * - early-slice
     - 43.3
     - 130.2
   * - early-top
     - 33.0
     - 93.7
   * - sum
     - 1419.8
     - 4596.0

In the top's sign-off report the checks overlap, and mutants alone took
631.3 s against 149.4 s for bench and 159.3 s for coverage. Inside
flow-slice, the flow's own logs give synthesis 71 s, floorplan 51 s, global
placement 200 s (3_3_place_gp 171 s at 283% CPU), resizing and detailed
placement 67 s, the placement report and picture 33 s, and the three views
40 s.

Neither signoff run reads anything that the flow builds. The longest chain
is therefore bench-top (632 s), followed by flow-slice, synth-top and
early-top (535 s). All the others fit beside these two.

Changes
-------

- ``scripts/ci.sh`` runs three lanes after the lock step: the top's bench,
  coverage and mutants, the own tests followed by the slice's bench, and the
  layout. The layout lane places the slice and then runs two lanes of its
  own, the checks on the placed slice and the top's synthesis with its early
  sign-off.
- The step runner writes each step's start and end to ``build/ci/results``.
  A step that started and never ended, or a lane that did not exit cleanly,
  counts as failed, and the summary line is as before.
- The slice's placement report and picture moved to a stage of their own,
  which the tree stage waits for. CI stops at placement and goes without
  them, while the full flow still writes both.
- The three view sessions (slow, fast, typical) run side by side. Each reads
  the placed database only.
- The flow keeps NUM_CORES=8. The verilator builds of the unit tests keep
  four threads each, and the two signoff runs choose their own.

Dry run
-------

A fresh clone of the branch at e0e0ccf, with an empty HOME, ran ``.ci/run``
under ``nice -n 10`` from 17:27 UTC::

  PASS  bench-top (1010 s)
  PASS  flow-slice (1042 s)
  PASS  early-top (37 s)
  ci: 15 passed, 0 failed

The whole run took 1118 s of wall time and 5532 s of CPU. A second dry run
from 17:53 UTC, at cf4c3bd (this record added, the scripts unchanged), passed
in 943 s of wall time and 5067 s of CPU, with the load average between 12
and 29. Its layout lane took 943 s and bench-top 823 s.

.. list-table::
   :header-rows: 1

   * - lane
     - steps, wall (s)
     - lane wall (s)
   * - bench-top
     - bench-top 1010
     - 1010
   * - own tests
     - top-unit 79, slice-smoke 19, engine-unit 25, regs-unit 25, xcheck 7,
       xcheck-selftest 5, bench-slice 381
     - 541
   * - layout
     - flow-slice 1042, then floorplan-slice 3, floorplan-selftest 2 and
       early-slice 58 beside synth-top 38 and early-top 37
     - 1117

.. list-table::
   :header-rows: 1

   * - measure
     - before (steps in order)
     - after (lanes)
   * - wall time
     - 1420 s
     - 1118 s
   * - CPU time
     - 4596 s
     - 5532 s
   * - longest chain
     - all steps
     - layout lane, bench-top 107 s shorter

The after figure was taken under more than twice the load of the before
figure. Every step got a fraction of a core. Slice synthesis took 143 s of
wall time for 70 s of CPU, and global placement took 546 s and 1058 s of CPU
against 171 s and 485 s before. The eight placer threads spin while they wait
on a loaded machine, which accounts for most of the extra CPU.

What could not be made faster
-----------------------------

- The top's mutant check takes about 630 s on its own and sets the floor of
  the run. It runs inside signoff.
- bench-slice benches the slice through the top, so it builds the same
  testbench that bench-top builds. Each signoff run builds its own.
- Global placement runs on its fixed eight threads, and slice synthesis runs
  on one.

The two runs were not taken on an idle machine, and CI's own time after the
change has not been measured.

A third dry run, at commit 775b4e0 after the clock, grid and RTL changes had
landed, took 679.6 s of wall time (81 min 29 s of user CPU) in a fresh clone
with an empty HOME, with one slice route beside it: 17 steps passed, none
failed, with the budget check and its bad-input case added.

A fourth dry run, at commit 5e9d046 with no flow run beside it, took 514.6 s
of wall time (72 min 41 s of user CPU): 17 steps passed, none failed.

A fifth dry run, at commit 19af643 after release 1.0, took 496.7 s of wall time
(72 min 39 s of user CPU) in a fresh clone with an empty HOME and no flow
run beside it: 17 steps passed, none failed. An earlier dry run that day,
at f9c23d9's predecessor, failed two steps (the top unit tests, built
without the clock gate wrapper, and the top's early sign-off, whose new
scan-port exceptions matched nothing before scan insertion); both were
mended in f9c23d9, and a run at f631d59 beside the release build passed
all 17 in 20 min 7 s.

A sixth dry run, at commit ee48173 with the step runner's self-test added,
took 937 s of wall time in a fresh clone with an empty HOME and no flow run
beside it: 18 steps passed, none failed. The slice's flow through placement
took 828 s of it (the lanes run side by side); its cause was not looked
into. An earlier attempt that day was stopped by hand and its clone removed
while one of its lanes still ran: that run ended on ``ci:  passed, 0
failed`` with exit 0 although a step had failed, because the summary read
the missing results file as no failure. The runner now fails such a run
(59744ce).

A seventh dry run, at commit ef3ccc5 with the step runner's nested lane fix
and its two new self-test cases, took 726.6 s of wall time (72 min 23 s of
user CPU) in a fresh clone with an empty HOME, beside a ``make signoff`` run
then in the slice's routing: 18 steps passed, none failed. The slice's flow
through placement took 668 s of it.

An eighth dry run, at commit a129646 after release 1.3, took 490.4 s of
wall time (67 min 52 s of user CPU) in a fresh clone with an empty HOME and
no flow run beside it: 18 steps passed, none failed.

A ninth dry run, at commit 91ea318 after the setup ECO at the input ports
(a flow stage that CI does not run), took 817 s of wall time in a fresh
clone with an empty HOME, beside the release 1.4 ``make signoff`` run then
in the top's placement and tree: 18 steps passed, none failed. The slice's
flow through placement took 748 s of it.

A tenth dry run, at commit e4df91c (a record, the open-items list and the
README since 91ea318), took 921 s of wall time in a fresh clone with an
empty HOME and no other environment, beside the release 1.5 ``make
signoff`` run then in the slice's routing and the top's synthesis: 18
steps passed, none failed. The slice's flow through placement took 836 s
of it.

An eleventh dry run, at commit 86d078d after release 1.5 (records and
documents since e4df91c), took 694 s of wall time in a fresh clone with an
empty HOME and no flow run beside it: 18 steps passed, none failed. The
slice's flow through placement took 608 s of it.

A twelfth dry run, at commit 5dce60b with the mends of review rows P3 to P9,
passed 18 steps, none failed, in a fresh clone with an empty HOME beside the
release 1.6 ``make signoff`` run then in the slice's synthesis and
placement. Its wall time was not recorded. The slice's flow through
placement took 586 s and the top's bench, coverage and mutant step 613 s.

A thirteenth dry run, at commit f975499 (bench cases for mutant survivors
and a record since 5dce60b), took 1,471 s of wall time in a fresh clone with
an empty HOME, run at lower priority beside the release's top ECO stages and
the slice's follow-up sign-off runs: 18 steps passed, none failed. The
slice's flow through placement took 1,397 s of it.

A fourteenth dry run, at commit 6b416c1 after release 1.6 (records and
documents since f975499), took 481 s of wall time in a fresh clone with an
empty HOME, beside one sign-off run of the top on four threads: 18 steps
passed, none failed.
