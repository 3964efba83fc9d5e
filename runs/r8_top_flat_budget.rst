Top with the copy inputs' setup budget counted from the flat reference (failed)
===============================================================================

A trial against the flat setup miss of :doc:`r7_top_hold` (-8.5 ps at SS,
``aps*_ready`` into the output strip's ``aps_data`` enables). Commit
3c620cd, reverted by the commit after it.

Change
------

The flat check counts port budgets from the mean clock arrival over both
levels' registers; the top's sessions, where a slice is a macro, count from
the mean over the top's registers alone, which the early input-side strip
registers put before the slices' registers. ``flow/aps_top/flat_reference.tcl``
computed that difference at the slow corner (the top's registers as the
SDC's mean takes them, each slice's registers one mean slice insertion from
the slice view's ``aps_slice_insertion.txt`` after its clock pin), and the
functional SDC added it to the copy inputs' setup budget in the tree stage
and in the ECO's sessions only. Sign-off and the views read the SDC
without it.

What ran
--------

In a work folder of its own, eight threads: the synthesis, floorplan and
placement databases of :doc:`r7_top_hold` (their inputs are unchanged: the
SDC's values before the tree are the same), then ``make clock-top``,
``make grt-top`` and ``make final-top`` at 3c620cd (tree, global route with
hold repair, detailed route, hold ECO with its DRC step, SLVT stage, final
stage), then ``make flat-timing``, ``make hold-share-top``,
``make flat-clock`` and ``make vt-share-top``. The slice is that of
:doc:`r6_release`. Neither level's ``signoff run`` was run on this top.

The shift as computed:

::

    tree stage:    Flat reference: 537.4 ps at the slow corner over 3957 top and 6 x 7818 slice registers, 31.5 ps after the top's mean
    ECO sessions:  Flat reference: 480.4 ps at the slow corner over 3957 top and 6 x 7818 slice registers, 39.3 ps after the top's mean

The flat check itself put its reference 30.5 ps after the top's mean on the
same database, so the ECO's sessions counted 8.8 ps more than flat timing
does: the slice's insertion from its own view (206.4 ps) is not the
insertion that the slices show in place.

Results
-------

The flow's own tables after the SLVT stage (one mode and corner a
session, extracted):

::

    ECO 5_route func fast: 11894 endpoints, hold WNS -20.2 ps (2 below 0), setup WNS 196.1 ps (0 below 0), 0 electrical violations
    ECO 5_route func slow: 11894 endpoints, hold WNS 8.9 ps (0 below 0), setup WNS -4.4 ps (5 below 0), 0 electrical violations

The hold ECO left 9 pins for setup (``ECO hold: 591 delay cells, 9 pins
left for setup``), all ``aps_data`` enables.

``make flat-timing`` and ``make flat-clock``, against :doc:`r7_top_hold`:

.. list-table::
   :header-rows: 1

   * - figure
     - r7_top_hold
     - this run
   * - flat setup at SS
     - -8.5 ps (aps4_ready)
     - -1.8 ps, TNS -2.4 ps (aps0_ready to ``aps_data[29]``)
   * - flat hold at FF
     - +1.6 ps
     - -6.7 ps (aps5_ready to ``aps_data[39]``)
   * - flat skew at SS
     - 99.1 ps
     - 100.8 ps (limit 100 ps)
   * - hold buffers, top
     - 9.81%
     - 9.80% (3,006 cells, 282.0 of 2,878.2 um2)
   * - SLVT, top
     - 12.18%
     - 12.21%

The worst flat setup path, from the port on (SS)::

     1    9.3   43.4   23.7 1022.5 v aps0_ready (in)
     2    3.2   21.7   39.7 1062.2 v input407/Y (BUFx2_ASAP7_75t_L)
    24   17.4   82.2   47.2 1109.4 v _13945_/Y (OR2x2_ASAP7_75t_SL)
    25   20.7   91.6   67.4 1176.9 v place6608/Y (BUFx2_ASAP7_75t_SL)
     1    1.4   23.5   66.4 1243.3 v _14006_/Y (OA211x2_ASAP7_75t_SL)
     1    0.8   24.0   14.4 1257.7 ^ _14007_/Y (AOI21x1_ASAP7_75t_SL)
     1    0.7   24.6   49.2 1306.9 ^ eco_hold_510642/Y (HB2xp67_ASAP7_75t_R)
                            -1.8   slack (VIOLATED)

The worst flat hold path (FF) has no delay cell::

     1    2.4    8.8    2.4  329.2 v aps5_ready (in)
     2    2.8    9.8   13.1  342.3 v input412/Y (BUFx2_ASAP7_75t_L)
    13   20.2   70.1   23.4  365.7 ^ _13634_/Y (NOR2x2_ASAP7_75t_R)
     1    0.8    5.7   10.0  375.7 v _13667_/Y (AOI21x1_ASAP7_75t_SL)
                            -6.7   slack (VIOLATED)

Cause
-----

The ``aps*_ready`` paths have a window: setup at SS counted from the flat
reference, 30 ps after the top's mean, and hold at FF counted, in the top's
sign-off, from the top's mean, 15 ps before the flat reference at FF. The
flow filled the hold side with delay cells, which are slow at SS for what
they give at FF: in run r7_top_hold one HB4xp67 on such a path took
144.9 ps at SS, and this run's ECO measured HB4xp67 at 35.4 ps at FF on
average. Once the setup budget carried the flat reference, the hold repair
of the global-route stage and the ECO found no delay cell that the setup
could pay for on 9 enables, and the fast-corner hold of the top itself
(-20.2 ps in the flow's tables) would have failed the top's sign-off,
which :doc:`r7_top_hold` passed. The path's own logic is slow too: a
BUFx2 drives 25 enables at 91.6 ps of slew, and the OA211 behind it takes
66.4 ps.

Decision
--------

Reverted: this top would fail the top's sign-off on hold and misses three
flat figures, against one miss in :doc:`r7_top_hold`. The committed flow is
that of r7_top_hold again, and ``flat_setup`` stays in ``signoff/pending``.
What this run shows a fix needs, none of it tried: hold delay on these
enables from cells whose delay varies less between the corners than the HB
cells' (plain buffers, or the capture clock), the fanout of ``out_free``
sized or split before hold is repaired, or an RTL change that takes
``aps_ready`` off the enable of the 48 data registers, which the interface
(``aps_valid`` and ``aps_data`` held while ``aps_ready`` is low) constrains.
