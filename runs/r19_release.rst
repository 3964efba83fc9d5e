Release 1.8 run
===============

The top of :doc:`r18_release` finished with the ECO changes that its misses
called for: the hold ECO's slew repair at SS (commit 554da61), and in the
port ECO (commit 19ee896) a chain move that keeps off a gate pin whose own
setup is short, clock trims for the flat skew and clock repeaters for the
clock slew. The RTL, the slice and the top up to its detailed route are
those of :doc:`r18_release`, and the top's hold ECO and SLVT stage those
of the layout at 554da61 that :doc:`r18_release` stopped in its port
stage.

How it ran
----------

On fifteen cores, from the build of :doc:`r18_release`:

- The build of the ``make final-top`` at 554da61 that :doc:`r18_release`
  stopped in its port stage, copied. Its hold ECO and SLVT stage had run to
  the end (the hold ECO read the router's database of 2307b04; 117 cells
  added, among them the repeater for ``wire7619/A``), so that only the port
  and final stages were left to run.
- ``make final-top`` at 19ee896: the port stage and the final stage, 02:21
  to 02:45. A first start of the same stage stopped on a list line that the
  apply session did not read yet (``swap``); the files of 19ee896 are those
  of the second start, whose stage key the build holds.
- Beside it and after it, the two trials below, each on a copy of the
  build at the end of the SLVT stage.
- ``make signoff`` at c3953aa from 04:10, alone on the machine: every
  layout stage found up to date, sign-off of both levels and the own checks.

Three earlier ``make signoff`` runs lost the top's sign-off to the kernel's
memory killer, each about ten minutes in, with the slice's sign-off and the
scan simulations beside it (every layout stage being up to date, nothing
held the lanes apart): one of the first trial's layout beside the second
trial's detailed routing (a python3 process of 11.2 GB killed), and two of
the release layout, at 274a6fb (12.9 GB) and at 4d049c3 (11.9 GB), alone
on the machine. Each was stopped and dropped. Commit 4d049c3 moved the
checks across both levels after the top's sign-off, and c3953aa makes the
top's sign-off wait for the slice's.

Port stage
----------

The pick session at SS estimated the latest slice register at 534.6 ps
(slice pin 297.3 ps, view 218.5 ps), the same as flat timing measured in
:doc:`r18_release`, and set the trim floor at 437.6 ps. It listed 26 leaf
drivers for RVT (419 sinks; the earliest of slice 3's input strip from
427.8 to 442.8 ps as timed there), and in the script's second round
(``eco_port_clock.tcl``, Second round) one sink that stayed 0.02 ps below
the floor after the swaps on a buffer of its own (437.6 to 462.1 ps), and
clock repeaters for ``u_clk_div.axi_phase`` (77.3 ps of slew at SS; its
arrival from 466.2 to 467.5 ps) and ``u_core_rst.sync_stage[1]`` (56.3 ps;
457.5 to 467.4 ps). The apply session:

::

    ECO recover: 361 delay cells removed, 36.8 um2 less, fast hold WNS 4.9 ps
    ECO port: 14 chains moved, 6 delay cells added, 42 steps down, 45 endpoints estimated below the floor, fast hold WNS 0.2 ps
    ECO port clock: 29 clock changes, 422 registers moved later, 14 delay cells at their data pins, fast hold WNS 0.2 ps
    ECO recover: 1990 delay cells stepped down, 58.4 um2 less, 2339 kept at a step, fast hold WNS 0.2 ps
    ECO DRC: 0 violations on 0 nets after the ECO's route

The chain at slice 3's ``aps_data[24]``, which :doc:`r18_release` moved
onto the AOI21's B pin (29.7 ps of setup at SS through it, chain
included), went onto A1 (686.1 ps) and stepped down by 29.0 ps at FF. The
tables after the stage, at SS and FF:

::

    ECO 5_route func slow: 11887 endpoints, hold WNS 21.9 ps (0 below 0), setup WNS 16.6 ps (0 below 0), 0 electrical violations
    ECO 5_route func fast: 11887 endpoints, hold WNS 5.2 ps (0 below 0), setup WNS 185.5 ps (0 below 0), 0 electrical violations
    ECO 5_route shift slow: 16094 endpoints, hold WNS 21.9 ps (0 below 0), setup WNS 4420.1 ps (0 below 0), 0 electrical violations
    ECO 5_route shift fast: 16094 endpoints, hold WNS 4.3 ps (0 below 0), setup WNS 4871.5 ps (0 below 0), 0 electrical violations

Results
-------

The summary of ``make signoff`` at c3953aa, 04:10 to 05:30:

::

    PASS  slice, xcheck, top (every layout stage up to date)
    PASS  signoff-slice (1027 s)     SIGNOFF PASS aps_slice: 29 passed
    PASS  clock-slice, hold-share-slice, vt-share-slice, scan-slice (124 s), scan-inputs-slice
    PASS  hold-share-top, vt-share-top, floorplan-top, scan-top (2042 s), scan-inputs-top
    PASS  signoff-top (2514 s)       SIGNOFF PASS aps_top: 30 passed
    FAIL  flat-timing (306 s)
    PASS  flat-clock (260 s), clock-report (292 s), views (313 s)
    signoff: 18 passed, 1 failed
    signoff: failed steps: flat-timing

Slice: the figures of :doc:`r18_release` again (setup +9.2 ps at SS, hold
+0.2 ps at FF, drop 0.361% VDD and 0.397% VSS, mutants 27 of 30 and 19 of
20, coverage 99.5% and 96.8%, insertion 237.2 and 168.9 ps, skew 63.3 and
46.1 ps, hold buffers 9.50%, SLVT 8.06%), its record compared.

Top: every check passed and the record compared (18 of 18 items against
the top's rows of release 1.6). Setup +16.6 ps at SS (``aps0_ready`` to
slice 0's ``aps_data[36]``), hold +5.2 ps at FF in func and +4.3 ps in
shift, drop 1.18% VDD and 1.41% VSS, port skew 29.8 ps against 47.05 ps,
clock slew 47.6 ps at TT at the worst of 4,223 clock pins, worst slew
292.7 ps at SS against 320 ps, DRC and LVS, mutants 30 of 30 and 20 of 20,
coverage 99.5% and 97.4%. Own checks of the top and across both levels:

::

    PASS hold buffers: 3407 cells, 283.9 of 2873.2 um2, 9.88% of cell area (limit 10%)
    PASS SLVT: 2274 of 19715 cells (LVT 8863, RVT 8578), 11.53% (limit 32%)
    FAIL setup slow: WNS -19.9 ps        (TNS -375.5 ps; aps0_ready to slice 0's aps_data[36])
    PASS flat_timing fast                (hold +2.6 ps, slice 4 into its strip; top to slice +43.9 ps)
    PASS skew slow: 96.4 ps (limit 100 ps)
    PASS skew fast: 76.5 ps (limit 100 ps)
    PASS insertion slow: 534.6 ps, fast: 403.9 ps; axi_clk 472.7 ps and 359.1 ps

.. list-table::
   :header-rows: 1

   * - figure
     - :doc:`r18_release`
     - this run
   * - top sign-off
     - FAIL (electrical, clocks)
     - PASS, 30 checks
   * - top slew at SS
     - 338.0 ps on one pin
     - 292.7 ps at the worst pin
   * - top clock slew at TT
     - 74.1 ps (``u_clk_div.axi_phase``)
     - 47.6 ps; that pin has a repeater
   * - top setup, hold (sign-off)
     - +1.8 ps, +3.7 ps
     - +16.6 ps, +4.3 ps
   * - top port skew (sign-off)
     - 33.8 ps
     - 29.8 ps
   * - top hold buffers
     - 9.81%
     - 9.88%
   * - flat setup at SS
     - -35.1 ps, TNS -422.1 ps
     - -19.9 ps, TNS -375.5 ps
   * - flat skew at SS
     - 106.6 ps
     - 96.4 ps

The clock report of the run is committed, its first line naming the run.

Trials
------

Both trials ran the port stage again from the SLVT stage's database, on
copies of the build, and were not kept.

- Ladder. The port ECO's steps took a hold delay cell down a ladder of
  size and threshold voltage, since by the platform's Liberty the RVT delay
  cells cost about 1.98 times their FF delay at SS, LVT 1.78 and SLVT 1.65.
  83 steps were made; top setup at SS +17.9 ps in the stage's tables, and
  flat timing at SS -21.1 ps, TNS -407.8 ps, against -19.9 ps and
  -375.5 ps for the release. On that layout the hold paths through
  ``hold10775`` (a BUFx2 on ``aps0_ready``'s fanout, on the worst flat
  path) end at slice 0's ``aps_data[38]`` to ``[45]``, 7.8 to 19.7 ps at
  FF, and a step of it to LVT would leave 4.1 ps, below the 5 ps margin.
- Ladder with a new worst path after each cell, and delay cells on the
  branches that need the hold. 103 steps; no branch cell met its setup
  test, ``hold10775`` stayed, and 63 endpoints were estimated below the
  floor. The layout was stopped in its detailed route once the first trial
  had shown no gain in flat timing.

Diagnosis
---------

- Flat setup. The 34 endpoints below 37 ps of setup at SS in the port
  stage's table are all output strips' ``aps_data`` enables, on paths from
  ``aps*_ready`` with 0 to 490 ps of input delay. For hold at FF such a
  path needs 65 to 85 ps from the input to the register (the capturing
  register's late arrival, the uncertainty and the hold time, against the
  early arrival of the top's mean: 64.7 ps for slice 3's ``aps_data[24]``
  in :doc:`r18_release`, 83.3 ps for slice 0's ``aps_data[41]`` in the
  first trial below). The delay cells that give it cost two to four and a
  half times their FF delay at SS, on paths that also carry the setup, and
  flat timing's reference lies a further 31.7 ps later at SS. The worst, slice 0's
  ``aps_data[36]``, runs through ``hold10775`` and a BUFx3 with 19 loads
  (60.3 and 67.7 ps at SS). Buffering that fanout again, or giving the
  hold of ``aps_data[38]`` to ``[45]`` delay of its own on their AOI21
  pins with a setup test measured at SS for each pin, was not tried.

Weaknesses
----------

- ``eco_port_clock.tcl`` runs its search for trims twice: after the new
  code stands the script's first version, with the same settings and the
  estimate once more (its Second round). The release layout ran it so, and
  folding the two into one procedure changes the port stage's key, so it
  waits for the next layout of the top.
- The trim floor rests on a 7.9 ps gap between the slice view's clock tree
  path and flat timing, measured in :doc:`r18_release`; ``make flat-clock``
  checks the result (96.4 ps), not the estimate.
- The port ECO holds the data pins of the registers that its clock changes
  move later to the margin in its fast functional session only, not in the
  shift mode or at TT; the tables after the stage and sign-off met hold in
  both modes at every corner.

CI
--

A dry run of ``.ci/run`` in a fresh clone of d95ed3f, with an empty HOME
and no environment but ``PATH``, passed 18 of 18 steps in 497 s on the
otherwise idle machine, and one of 72a4e97, after the documents of the
release, 18 of 18 in 494 s.

Not checked by this run: the cell count against the plan's figure, which
no check measures (``signoff/pending``).
