Release 1.8 run
===============

The top of :doc:`r18_release` finished with the ECO changes that its misses
called for: the hold ECO's slew repair at SS (commit 554da61), and in the
port ECO (commit 19ee896) a chain move that keeps off a gate pin whose own
setup is short, clock trims for the flat skew and clock repeaters for the
clock slew. The RTL, the slice and the top up to its SLVT stage are those of
:doc:`r18_release`.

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
- ``make signoff`` at 274a6fb from 03:38, alone on the machine: every
  layout stage found up to date, sign-off of both levels and the own checks.

A first ``make signoff`` of the first trial's layout ran beside the second
trial's detailed routing. Its top sign-off ended 631 s in, when the kernel
killed a python3 process of 11.2 GB for want of memory, and that run was
dropped.

Port stage
----------

The pick session at SS estimated the latest slice register at 534.6 ps
(slice pin 297.3 ps, view 218.5 ps), the same as flat timing measured in
:doc:`r18_release`, and set the trim floor at 437.6 ps. It listed 26 leaf
drivers for RVT (419 sinks; the earliest of slice 3's input strip from
427.8 to 442.8 ps as timed there), one sink on a buffer of its own, and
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

RESULTS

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
  (60.3 and 67.7 ps at SS).

CI
--

CIRESULT
