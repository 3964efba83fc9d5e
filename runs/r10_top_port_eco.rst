Top with the setup ECO at the input ports (trial on the routed top of r9)
=========================================================================

The third attempt at the flat setup miss of :doc:`r7_top_hold` (-8.5 ps
at SS, TNS -69.9 ps, ``aps*_ready`` into the output strips' ``aps_data``
enables), after :doc:`r8_top_flat_budget`. It adds one stage to the top
flow, ``make port-top``, between the SLVT stage and the final stage
(commit 7b8cf37), and ran it on the routed top of :doc:`r9_top_repeat`.

Cause, read on the routed top
-----------------------------

Flat timing counts port budgets from a reference 29.9 ps after the mean
over the top's registers, which the top's sessions and sign-off use, so
paths from the input ports lose about 30 ps at SS in flat timing and gain
about 15 ps of hold at FF. Two sessions on r9's routed top, one at SS and
one at FF, traced the worst setup and hold path of each of the 288
``aps_data`` enables. Each register's D comes from an AOI21 whose B pin
takes the new data behind ``out_free`` (``aps*_ready`` through an OR2, a
BUFx2 with 25 loads and an OA211) and whose A2 pin takes ``~out_free``
(``aps*_ready`` through a NOR2). Example,
``g_slice[0].g_present.u_retime.aps_data[26]``:

::

    SS, worst setup (+26.7 ps, top reference): aps0_ready input407 _13945_ (OR2) place6608 (BUFx2)
        _14018_/B (OA211) _14019_/B (AOI21) eco_hold_210600 (HB1) eco_hold_57511173 (HB1) D
    FF, worst hold (+16.8 ps): aps0_ready input407 _13940_ (NOR2) place6610 (BUFx5)
        _14019_/A2 (AOI21) eco_hold_210600 (HB1) eco_hold_57511173 (HB1) D

The hold ECO had put its delay cells at the endpoint, where they served the
hold of the A2 branch and also lay on the setup path through B. On other
enables the setup path runs through A2 itself, behind a delay cell of the
global-route hold repair (for example ``hold10370``, an HB4xp67 on
``_12001_/A2`` of slice 4's ``aps_data[28]``, the flat worst path of r7).

Change
------

``flow/aps_top/eco_port_pick.tcl`` (SS session) takes every endpoint whose
worst setup path starts at an input port and stands below a floor of 45 ps
(the SLVT stage's 15 ps plus the 29.9 ps), and lists the delay-cell chain
between the endpoint and its gate, with the gate pin that the setup path
enters, and each step down in size of a delay cell further up that path,
with the slack that the step gains at SS. ``flow/aps_top/eco_port_apply.tcl``
(FF session) rewires each chain onto the gate pin whose hold would be worst
without it, unless the setup path enters there or would need the delay
too, gives delay cells to any gate pin still below the hold margin, then
makes the steps down while the worst hold through the cell stays at or
above the margin (5 ps at the top), and legalizes. The ECO's route and DRC
step follow, then extraction and the flow's tables. The placement opening
and closing that the hold ECO and this stage share moved verbatim from
``eco_hold.tcl`` into ``eco_open.tcl`` and ``eco_close.tcl``.

Two first attempts of the session stopped and were corrected before the
run below: ``remove_buffers`` under incremental global routing stopped
with ``[ERROR GRT-0703] No segment was found in the routing that connects
to the pin position.`` (hence the rewiring, which keeps the cells where
they stand), and a list of two cells given to one ``remove_buffers`` call
was read as one name (``[WARNING STA-0349] instance '... ...' not found``);
that session ended on the error without writing a database.

What ran
--------

In a work folder of its own, eight threads, on the databases of
:doc:`r9_top_repeat`: the rest of its ECO stage (the tables after the DRC
step), its SLVT stage and final stage as committed at 596fee0, then ``make
port-top``, ``make final-top``, ``make flat-timing``, ``make
hold-share-top``, ``make vt-share-top`` and ``make flat-clock`` with the
scripts of 7b8cf37. The stage keys of the ECO stage changed with the move
of the shared code; its stamps were touched, since the code it runs is the
same. The slice is that of :doc:`r6_release`. One ``make hold-share-top``
started after the scripts had changed began the ECO stage again (its
first table of ``5_3_fillcell``) and was stopped within a minute; no
database was written by it.

Before the new stage, r9's top gave every figure of :doc:`r7_top_hold`:
``make flat-timing`` setup -8.5 ps at SS, TNS -69.9 ps, ``aps4_ready`` into
slice 4's ``aps_data[28]``.

The stage's lines:

::

    ECO port: 28 endpoints from input ports below 45.0 ps of setup at SS, 16 chains at their endpoints, 48 steps measured
    ECO port: g_slice[0].g_present.u_retime.aps_data[26]$_DFFE_PP_/D at 26.7 ps at SS: chain eco_hold_57511173,eco_hold_210600
      (25.1 ps at FF, 66.0 at SS) moved onto A2, setup enters at B, delay added A1 +0.0 ps, A2 +0.0 ps, B +0.0 ps, estimated +66.0 ps at SS
    ECO port: hold10370 from HB4xp67_ASAP7_75t_R to HB3xp67_ASAP7_75t_R for g_slice[4].g_present.u_retime.aps_data[28]$_DFFE_PP_/D,
      +27.0 ps at SS, hold through it 34.6 ps
    ECO port: 16 chains moved, 0 delay cells added, 12 steps down, 0 endpoints estimated below the floor, fast hold WNS 1.1 ps
    ECO place: 57 nets on changed cells, 57 wires destroyed
    [INFO DRT-0199]   Number of violations = 72.      (0th iteration)
    [INFO DRT-0199]   Number of violations = 0.       (1st iteration)
    ECO DRC: 0 violations on 0 nets after the ECO's route
    ECO 5_route func slow: 11894 endpoints, hold WNS 20.9 ps (0 below 0), setup WNS 45.9 ps (0 below 0), 0 electrical violations
    ECO 5_route func fast: 11894 endpoints, hold WNS 1.8 ps (0 below 0), setup WNS 169.6 ps (0 below 0), 0 electrical violations
    ECO 5_route shift slow: 16101 endpoints, hold WNS 20.9 ps (0 below 0), setup WNS 4435.2 ps (0 below 0), 0 electrical violations
    ECO 5_route shift fast: 16101 endpoints, hold WNS 1.7 ps (0 below 0), setup WNS 4910.4 ps (0 below 0), 0 electrical violations

The stage took 25 min 56 s: 28 s to list, 54 s to move, 22 min 37 s of
detailed routing (no DRT-1231 this time), the rest in the DRC step,
extraction and tables. The final stage took 2 min 42 s.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r9_top_repeat (as r7_top_hold)
     - this run
   * - flow tables, setup at SS (func)
     - +25.8 ps
     - +45.9 ps
   * - flow tables, hold at FF (func / shift)
     - +2.2 / +2.0 ps
     - +1.8 / +1.7 ps (slice 4's ``aps_data[22]``)
   * - ``make flat-timing`` setup at SS
     - -8.5 ps, TNS -69.9 ps
     - +11.6 ps, TNS 0 (``aps5_ready`` into slice 5's ``skid_valid``)
   * - ``make flat-timing`` hold at FF
     - +1.6 ps (inside slice 0)
     - +1.6 ps (inside slice 0); top to slice +4.1 ps, slice to top
       +5.1 ps, top only +2.9 ps; +20.9 ps at SS
   * - ``make flat-clock``
     - 544.4 / 410.1 ps insertion, 99.1 / 72.4 ps skew, ``axi_clk``
       473.8 / 363.7 ps (SS / FF)
     - the same
   * - hold buffers, top (``make hold-share-top``)
     - 9.81%
     - 9.80% (3,007 cells, 282.1 of 2,878.3 um2)
   * - SLVT, top (``make vt-share-top``)
     - 12.18%
     - 12.18% (2,369 of 19,456 cells)

Both ``make flat-timing`` corners print PASS.

Sign-off
--------

One whole ``signoff run signoff/aps_top.toml --record`` on this database,
with the work folder at 7b8cf37, took 70 min beside the release run's slice
build:

::

    PASS  slack        42 of 42 items passed, 458 s
    PASS  routing      6 of 6 items passed, 3574 s
    PASS  drc          3 of 3 items passed, 3683 s
    SIGNOFF PASS aps_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The figures it wrote to ``runs/signoff.csv``: setup +45.9 ps at SS (was
+25.8 ps in :doc:`r7_top_hold`), hold +1.7 ps, worst over both modes and
all corners (was +2.0 ps), cell area 2,878.3 um2, wire 281,154 um. The
slice was not signed off again in this run: its build is that of
:doc:`r6_release`, which signed off.

Decision
--------

Kept: commit 7b8cf37 carries the stage, and a clean ``make signoff`` on
it was started as the release run.
