Release 1.2 run
===============

``make signoff`` in a fresh clone of main at 7de15c6, with an empty work
folder, on a new machine with every earlier build gone. It builds both
levels from RTL to GDS, runs ``signoff run`` on each and the project's own
checks. The run went through in one start, with nothing else on the
machine, in 3 h 3 min: the slice to GDS and views in 3,677 s, the top from
synthesis to GDS in 4,428 s (hold ECO, setup ECO by SLVT swaps and final
stage included), the top's sign-off run in 2,397 s beside the top's own
checks, of which the top's scan shift simulation took 1,895 s.

Against r2_release (release 1.1) the flow adds the hold ECO's clock sink
move and clock repeaters (110c98a, c6de346) and the setup ECO stage by
SLVT swaps (c1b3751), which r3_top_eco and r4_top_eco ran on r2_release's
route. Here every stage ran from a clean checkout.

The summary line:

::

    signoff: 17 passed, 2 failed
    signoff: failed steps: lane-slice-checks hold-share-top

``hold-share-top`` is a real miss (below). ``lane-slice-checks`` is not:
every step in that lane passed, and the step runner printed
``scripts/steps.sh: line 36: wait: pid 9884 is not a child of this shell``.
The top's lane, started after the slice's, inherited the slice lane's pid,
and its own ``join_lanes`` waited on it. Commit 6df33f4 starts each lane
with an empty lane list; the runner's self-test gained a nested lane case,
which fails on the former runner with the same message. The same runner
error may lie behind the slice lane's failure in r2_release, whose record
put it down to the slice's sign-off run.

Slice
-----

``signoff run signoff/aps_slice.toml``:

::

    SIGNOFF PASS aps_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals r2_release's: setup +30.7 ps at SS, hold +1.6 ps at FF,
41,054 timed endpoints, 6,758.4 um2 of cells, 325,285 um of wire, 75.86 mW
at TT, outline 25,978 um2. The stage results repeated exactly at eight
threads. The own checks passed: clock report (insertion 237.8 ps at SS and
169.1 ps at FF, skew 52.8 and 43.1 ps), hold buffers 8.36% of cell area,
SLVT 8.19%, the scan shift simulation (8 chains, 0 wrong bits) and the scan
input trace. Hold at FF keeps +1.6 ps, short of the 10 ps margin that the
flow repairs to; the worst path is a scan data hop (``select.out_data[60]``
to an SI pin of ``pt_buf``).

Top
---

The hold ECO read 102 pins below the 10 ps margin, moved 9 clock sinks to a
near leaf of their group, placed 2 clock repeaters and 3 slew buffers,
downsized the flow's delay cells on the worst setup paths and placed the
hold rounds' delay cells; detailed routing ended with 0 violations. The
setup ECO made 13 SLVT swaps, all on delay cells. Its tables after the
swaps: setup +16.0 ps at SS, hold +7.3 ps at FF and +28.8 ps at SS, in
both modes, 0 electrical violations. These equal r4_top_eco's.

``signoff run signoff/aps_top.toml``, whole:

::

    PASS  slack        42 of 42 items passed, 355 s
    PASS  clocks       13 of 13 items passed, 1013 s
    PASS  ir           2 of 2 items passed, 1840 s
    PASS  drc          3 of 3 items passed, 2392 s
            note: the deck ran on 740 of the die's 3698 windows; --seed draws others
            note: 592693 markers lie in 18 rules that stock blocks break too, and are not judged
    figures: ... setup_slack_ns=0.016001 hold_slack_ns=0.007259 timed_endpoints=27302 exceptions=9 excepted_endpoints=80 max_delays_ns=0.941
    SIGNOFF PASS aps_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

===========================================  ==================  ==================
figure                                       r3_top_eco          this run
===========================================  ==================  ==================
verdict                                      FAIL (clocks)       SIGNOFF PASS
setup at SS (sign-off)                       +16.6 ps            +16.0 ps
worst hold, modes and corners (sign-off)     +7.3 ps             +7.3 ps (FF)
clock slew at TT (limit 60 ps)               74.3 ps, 4 pins     47.3 ps
port skew, core_clk, SS (limit 47.05 ps)     met                 32.1 ps
drop, top share, VDD / VSS (limit 1.5%)      1.15% / 1.37%       1.15% / 1.37%
worst slew, electrical (limit 320 ps)        passes              314.7 ps
cells / cell area                            21,602 / 3,135 um2  21,604 / 3,136 um2
wire length                                  293,669 um          293,609 um
power (sign-off, TT)                         473.3 mW            473.3 mW
===========================================  ==================  ==================

Setup's worst path is ``pt4_data[1]`` into slice 4's strip register
``slice_pt_data[1]``; hold's is ``aps4_ready`` into slice 4's
``aps_data[0]`` at FF. Drop in total, top plus the slice's own (0.362% VDD,
0.356% VSS): 1.51% on VDD and 1.73% on VSS, within 2% on each rail. The
drop figures rest on the specification's SRAM powers and are estimates.

Own checks of the top
---------------------

- ``make flat-timing`` passes: setup +11.9 ps at SS (``pt4_data[1]`` into
  slice 4's strip), hold +0.3 ps at FF (``aps4_ready`` into slice 4's
  ``aps_data[0]``) and +21.8 ps at SS. Inside a slice: setup +30.7 ps at
  SS, hold +1.6 ps at FF; slice to top hold +6.6 ps at FF.
- ``make flat-clock`` passes: insertion 523.9 ps at SS and 400.2 ps at FF,
  skew over all core_clk sinks 67.7 and 58.0 ps, ``axi_clk`` 492.6 and
  380.7 ps.
- ``make clock-report`` passes; its output is committed as
  ``doc/clock_report.txt``.
- ``make scan-sim-top`` (10 chains, 0 wrong bits), ``make
  scan-inputs-top``, ``make check-floorplan-top CHECK_STAGE=6_final`` and
  ``make vt-share-top`` (SLVT 2,352 of 21,604 cells, 10.89%) pass.
- ``make hold-share-top`` fails: 4,802 hold buffers, 467.7 of 3,135.6 um2,
  14.92% of cell area against 10%. The cause stands in ``signoff/pending``.

Hand-off views and record
-------------------------

After the run, ``make views-slice`` and ``make views-top`` wrote the
hand-off views from the same databases (about 2 minutes each): both GDS,
the slice's LEF and its Liberty at SS, TT and FF, both netlists, SPEF at
each corner and the SDC of each mode at each corner. Commit 6df33f4 makes
``make views`` the last step of ``make signoff``.

``signoff run signoff/aps_top.toml --only
design,size,bench,slack,power,exceptions,routing,constrained,sdc --record``
on the same databases renewed the top's rows of ``runs/signoff.csv``. The
slice's rows were already this run's figures.

Hold-buffer survey
------------------

Two reports, added after the run and run on its
databases, look at the top's 14.92%. ``make hold-survey-top`` traces each
hold buffer back and forward through single-input cells:

::

    start -> ends                          cells   area um2   share
    port:copy_input -> register:D           3752      370.0   79.1%
    register -> register:SI                  482       48.2   10.3%
    slice -> register:D                      347       29.7    6.3%
    (nine smaller classes)                   221       19.8    4.3%

``make input-hold-study`` times the worst hold path from each of the 1,656
connected copy-input ports in one corner a session, functional mode, on the
routed database and its SPEF:

::

    input hold study fast: 1656 copy-input paths, 3779 hold buffers on them, 32.1 ps a buffer
    input hold study fast: delay needed for 10 ps of hold, median 49.9 ps, 90th percentile 68.0 ps, largest 77.6 ps
    input hold study fast: setup slack from the same ports, worst 220.5 ps, median 253.0 ps
    input hold study fast: capture clock  0 ps earlier, 3718 hold buffers (now 3779)
    input hold study fast: capture clock 10 ps earlier, 3131 hold buffers (now 3779)
    input hold study fast: capture clock 20 ps earlier, 2292 hold buffers (now 3779)
    input hold study fast: capture clock 25 ps earlier, 2192 hold buffers (now 3779)
    input hold study slow: 1656 copy-input paths, 3779 hold buffers on them, 64.5 ps a buffer
    input hold study slow: delay needed for 10 ps of hold, median 49.6 ps, 90th percentile 68.7 ps, largest 84.9 ps
    input hold study slow: setup slack from the same ports, worst 16.0 ps, median 91.3 ps

FF binds: a copy-input bit needs about 50 ps of added delay there, and the
largest delay cell, HB4xp67, gives about 34 ps, so most bits take two. At
SS the same need is met by one, since the cells slow down more than the
need grows. The need comes from the port budget, which counts from the mean
clock arrival, against strip registers that the clock reaches up to 32 ps
after that mean (sign-off's port skew item), with the late derate on a
clock path that shares nothing with the reference. The study's shift rows
estimate that clocking the copy-input strip registers 20 to 25 ps earlier
would leave about 1,500 fewer buffers (about 150 um2), which puts the share
near 10.5 to 10.7%; they hold the budgets' reference arrival fixed,
although those registers count in the mean it is taken from, and the
strip-to-slice hop's hold (+36.1 ps at FF in flat timing) would lose the
same shift. Neither change was tried.
