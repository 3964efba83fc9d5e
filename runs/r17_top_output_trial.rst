Top output strips clocked 20 ps early: trial routed
===================================================

The trial of :doc:`r16_top_output_advance` was taken on from its global
route through detailed routing, the ECO stages and the final stage, to
learn the hold-buffer share and the flat figures that the earlier output
strips give. It ran on the slice of :doc:`r15_release`, with that run's
synthesis, floorplan and placement of the top.

What ran
--------

A clone at d4d5591 with ``TRUNK_OUTPUT_ADVANCE = 20`` and the hold ECO's
clock pass of ffb065f, which also checks register sinks of the tree's
inner nets. ``make final-top`` on eight threads from 19:33 to 20:42, then
``make flat-timing``, ``make flat-clock`` and the hold-share and
hold-survey scripts on the result. The sign-off command was not run on it.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - :doc:`r15_release` (advance 10)
     - this trial (advance 20)
   * - hold buffers, share of top cell area
     - 3,228 cells, 10.94%
     - 3,027 cells, 297.0 of 2,884.8 um2, 10.30%
   * - on slice-to-strip hops
     - 630
     - 464
   * - on copy-input paths
     - 2,234
     - 2,229
   * - hold ECO delay cells
     - 305
     - 346
   * - port ECO endpoints below its 45 ps floor, before and after
     - 82, 16
     - 21, 3
   * - flat setup at SS
     - -11.7 ps
     - +2.1 ps (``aps4_ready`` into slice 4's strip)
   * - flat hold at FF
     - +1.9 ps
     - +1.7 ps
   * - flat skew at SS, FF
     - 100.0 ps, 69.0 ps
     - 100.2 ps, 74.1 ps

::

    ECO clock: g_slice\[3\].g_present.u_retime.cfg_rdata\[2\]$_DFF_P_/CLK 91.9 um from its leaf driver on clknet_4_10_0_clk_spine_2, no leaf of its group within 30 um: repeater eco_clock_110646 at (603.8, 151.2) um
    FAIL hold buffers: 3027 cells, 297.0 of 2884.8 um2, 10.30% of cell area (limit 10%)
    FAIL skew slow: 100.2 ps (limit 100 ps)
    setup slow top only: 2.1 ps, aps4_ready to g_slice[4].g_present.u_retime.aps_data[43]$_DFFE_PP_/D

The earlier output strips mend flat setup, because the port ECO then
finds fewer delay cells in its way. The hold share stays 0.3 points over
the limit, and three quarters of the hold area sits on the copy inputs.
The input hold study at FF gave a median need of 34.6 ps a copy input
against 39.2 ps a delay cell, with 2,074 cells on 1,656 paths, so most
paths carry one HB4xp67 with a few ps to spare and a quarter carry two.
The flat skew's ends are the input strips of slice 2 (427.8 ps) and the
register behind the new clock repeater in slice 3's group (528.0 ps),
beside the latest slice registers (527.7 ps).

Fixes that followed
-------------------

- The port ECO steps hold delay cells down in size where hold allows
  (``flow/aps_top/eco_hold_recover.tcl``). Run as a session on this
  trial's routed top, it stepped 920 cells down for 30.4 um2, which puts
  the share near 9.3%, and hold WNS stayed at +1.2 ps (functional) and
  +1.7 ps (shift) at FF and +12.0 ps at TT, with the former wires.
- The input strips are clocked 35 ps before their slice, not 45, so that
  the earliest sinks come 10 ps later.

The whole port stage with the step-down was then run again on this
trial's routed top (port pick and apply, the ECO's detailed route, DRC,
extraction and the tables in both modes and all three corners):

::

    ECO recover: 920 delay cells stepped down, 30.4 um2 less, 546 kept at a step, fast hold WNS 1.2 ps
    ECO DRC: 0 violations on 0 nets after the ECO's route
    ECO 5_route func fast: 11902 endpoints, hold WNS 1.1 ps (0 below 0), setup WNS 186.8 ps (0 below 0), 0 electrical violations
    ECO 5_route shift fast: 16109 endpoints, hold WNS 1.8 ps (0 below 0), setup WNS 4837.7 ps (0 below 0), 0 electrical violations
    ECO 5_route func typical: 11902 endpoints, hold WNS 12.1 ps (0 below 0), setup WNS 144.4 ps (0 below 0), 0 electrical violations
    ECO 5_route func slow: 11902 endpoints, hold WNS 25.7 ps (0 below 0), setup WNS 39.4 ps (0 below 0), 0 electrical violations
    PASS hold buffers: 3027 cells, 266.6 of 2854.4 um2, 9.34% of cell area (limit 10%)

The port stage was then run a third time from the same database, with the
removal of delay cells whose hold allows it ahead of the incremental global
routing (a removal inside it stopped the session on GRT-0703) and the
step-down after the port moves:

::

    ECO recover: 162 delay cells removed, 16.5 um2 less, fast hold WNS 1.2 ps
    ECO recover: 931 delay cells stepped down, 25.7 um2 less, 2149 kept at a step, fast hold WNS 1.2 ps
    ECO DRC: 0 violations on 0 nets after the ECO's route
    ECO 5_route func fast: 11902 endpoints, hold WNS 1.2 ps (0 below 0), setup WNS 186.9 ps (0 below 0), 0 electrical violations
    ECO 5_route shift fast: 16109 endpoints, hold WNS 1.9 ps (0 below 0), setup WNS 4838.0 ps (0 below 0), 0 electrical violations
    PASS hold buffers: 2865 cells, 254.8 of 2842.5 um2, 8.96% of cell area (limit 10%)

Not checked: the trial's layout was not signed off, its final stage was
not run again after the port stages, and its slice is the former one.
