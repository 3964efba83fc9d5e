Top output strips clocked 20 ps early: trial to global route
============================================================

The top of :doc:`r15_release` misses its hold-buffer share (10.94% against
10%), and ``make hold-survey-top`` put 630 of its hold buffers on the hops
from the slices into the output strips, against 347 in :doc:`r5_release`.
The output-side strip registers are clocked ``TRUNK_OUTPUT_ADVANCE`` ps
before their slice's port registers (10 ps in the committed flow). This
trial clocks them 20 ps early and stops at global route.

What ran
--------

A clone at 6b416c1 with ``TRUNK_OUTPUT_ADVANCE = 20`` in
``flow/aps_top/layout.mk`` (not committed), on a copy of the release
build, so that synthesis, floorplan and placement are those of
:doc:`r15_release`. ``make grt-top`` ran the tree stage and global route
again, eight threads, 17:21 to 17:42.

Results
-------

.. list-table::
   :header-rows: 1

   * - global route
     - release (advance 10)
     - trial (advance 20)
   * - hold buffers
     - 2,916 cells, 297.3 um2, 10.30%
     - 2,679 cells, 273.3 um2, 9.55%
   * - on slice-to-strip hops
     - 630
     - 464
   * - on copy-input paths
     - 2,085
     - 2,061
   * - setup WNS at SS
     - -3.3 ps
     - -3.2 ps
   * - hold WNS at FF (left to the ECO)
     - -37.1 ps
     - -31.6 ps

::

    stage 5_1_grt
    hold buffers: 273.3 um2, 9.55% of cell area
    slow: setup WNS -3.2 ps, TNS -3.2 ps, hold WNS -23.3 ps, TNS -82.0 ps
    fast: setup WNS 175.6 ps, TNS 0.0 ps, hold WNS -31.6 ps, TNS -133.3 ps

The earlier output strips take 166 hold buffers off the slice-to-strip hops
and cost no setup at global route. In the release the hold ECO and the
later stages added 0.64 points to the share, so the trial would end near
10.2%, still short of the limit, unless the ECO needs fewer cells with the
smaller hold misses it leaves.

Not checked: the trial was not routed, so its ECOs, sign-off, flat timing
(the output strips come 10 ps earlier in the flat skew window, which is at
its limit at SS) and hold share after the ECOs are unknown. The change is
not committed.
