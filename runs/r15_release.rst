Release 1.6 run
===============

``make signoff`` in a fresh clone of main at 5dce60b, with an empty work
folder, on fifteen cores. Against b658fe5 (release 1.5) the commit brings
the mends of review rows P3 to P9 (RTL of ``aps_clk_div``, ``aps_align``,
``aps_select`` and ``aps_defect``; every slice input's minimum delay at
-45 ps) and the bench cases that failed on the former RTL. CI dry runs, the
slice's follow-up sign-off runs and bench work ran beside it. The run
started at 12:20:41. The slice reached GDS and its views after 4,918 s, and
the top reached GDS after a further 7,371 s. The run ended at 16:56:35
(4 h 36 min).

What changed
------------

Each bench case below failed on the former RTL (fa60aa9) and passes at
5dce60b.

.. list-table::
   :header-rows: 1
   :widths: 8 32 30 30

   * - row
     - bench case (run)
     - former RTL
     - this commit
   * - P3
     - ``both_resets_together`` and four overlaps (``reset_core``)
     - BVALID 1 RVALID 1 with no request after the release; 192 errors,
       5 cases failed
     - pass
   * - P4
     - ``realign_full_rate_working_later``, ``_protect_later`` (``defects``)
     - pair 3723 of working forwarded again where 4232 was due;
       ``ALIGN_ERRORS`` 5
     - pass, one exit a silence
   * - P5
     - ``later_silent_working_213``, ``_200``, ``later_silent_protect_213``,
       ``_206`` (``defects``)
     - about 460 pairs lost (pair 4122 due, 4588 seen)
     - pass, protect forwarded alone from the next pair
   * - P6
     - ``round_slip_working``, ``round_slip_protect`` (``skew``)
     - aligned at the old offset, every group in alignment defect; after
       CLEAR 20 pairs skipped and 20 repeated
     - pass, one exit, re-aligned at the new offset
   * - P7
     - ``zero_skew_full_rate_3`` to ``_5`` (``skew``),
       ``workload_full_rate``
     - 13 cycles from pair 4 on; figure ``latency_cycles`` 13
     - 9 cycles for every pair; figure 9
   * - P8
     - ``sf_oam_timeout_written`` (``defects``),
       ``sd_threshold_raised_in_window`` and ``_lowered_in_window``
       (``bip_lock``)
     - no SF by 1,825 cycles; SD from the threshold at each error
     - SF 1,863 cycles after the last BAS block; SD from the threshold at
       the window end
   * - P9
     - slice constraints: every input minimum -45 ps (was 0)
     - slice hold signed off against a later arrival than the top keeps
     - slice hold +9.0 ps at FF against -45 ps

Results
-------

The summary line:

::

    signoff: 14 passed, 5 failed
    signoff: failed steps: signoff-slice hold-share-top signoff-top flat-timing flat-clock

Slice. Synthesis 45,672 cells (42,713 before), 44,136 placed, 54,035
routed with 8,819 hold buffers. Flow: setup +0.5 ps at SS at global route,
+8.2 ps after routing; no overflow, no router violations. Sign-off:

::

    FAIL  mutants      1 of 2 items passed, 805 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    FAIL  record       14 of 17 items passed, 0 s
    SIGNOFF FAIL aps_slice (not signed off): 27 passed; failed: mutants, record

Every other check passed: setup +16.4 ps at SS, hold +9.0 ps at FF, drop
0.361%. The own checks passed: clock report (insertion 228.9 and 159.9 ps,
skew 59.4 and 37.6 ps), hold buffers 9.11%, SLVT 7.36%, scan shift and scan
input trace.

Top. Placement setup +117.5 ps at SS; the tree stage -19.5 ps on one spine
path (slice 3's strip ``cfg_rdata[2]`` into the bridge); global route
-3.3 ps with 2,916 hold buffers, 10.30% of cell area, no overflow. The hold
ECO placed 305 delay cells (584 in :doc:`r13_release`) and left setup at
-7.8 ps at SS, the SLVT stage swapped 4 cells (+13.0 ps), and the port stage
moved 22 chains and left 16 endpoints below its floor, with the flow's
tables at +19.2 ps setup at SS and +1.6 ps hold at FF. Sign-off passed
every other check, with setup +19.2 ps at SS, hold +1.6 ps at FF, drop
1.18% VDD and 1.40% VSS, port skew 38.8 ps and mutants 30 of 30 and 20 of
20:

::

    FAIL  clocks       11 of 13 items passed, 1513 s
            fail slew/func/TT: 65.108 ps (at most 60), g_slice[3].g_present.u_retime.cfg_rdata[2]$_DFF_P_/CLK; 1 of 4223 pins over
    FAIL  record       15 of 18 items passed, 0 s
    SIGNOFF FAIL aps_top (not signed off): 28 passed; failed: clocks, record

Own checks of the top and across both levels:

::

    FAIL hold buffers: 3228 cells, 317.8 of 2905.6 um2, 10.94% of cell area (limit 10%)
    PASS SLVT: 2324 of 19570 cells (LVT 8893, RVT 8353), 11.88% (limit 32%)
    FAIL setup slow: WNS -11.7 ps
    setup slow top only: -11.7 ps, aps4_ready to g_slice[4].g_present.u_retime.aps_data[45]$_DFFE_PP_/D
    FAIL skew slow: 100.0 ps (limit 100 ps)
    PASS skew fast: 69.0 ps (limit 100 ps)
    PASS flat_timing fast  (hold +1.9 ps, slice 4 into its strip; top to slice +45.8 ps)
    PASS flat_clock fast   (insertion 394.1 ps, skew 69.0 ps)

The top's floorplan check, scan shift (10 chains) and scan input trace,
the SLVT share, the clock report and the hand-off views passed.

Diagnosis
---------

- Hold buffers at the top. ``make hold-survey-top`` on the routed top puts
  2,234 on the copy-input paths and 630 on the hops from the slices to the
  output strips, against 347 on those hops in :doc:`r5_release`. The
  slice's outputs reach the strip registers earlier than on the former
  layout; the cause was not traced further. Clocking the output strips
  earlier (``TRUNK_OUTPUT_ADVANCE``, now 10 ps) is the first change to try,
  at global route.
- Clock slew. The pin is the register that led setup at the tree stage,
  far from its leaf driver. The hold ECO's clock pass moved five sinks and
  left this one.
- Flat setup. The ``aps*_ready`` paths into the output strips' ``aps_data``
  enables carry the hold delay cells that the copy-input side needs, and
  the port stage left 16 of them short of the floor that allows for flat
  timing's later reference.
- Flat skew. The latest sinks are slice 1's registers (527.7 ps at SS) and
  the earliest a register in slice 2's strip (427.7 ps), so the spread is
  the input advance, the column-to-column spread and the slice's own tree
  together; it reads 100.0 ps against 100 ps.

None of these was repaired in this run. A new layout of the top and a clock
ECO were not tried for lack of time; the items stand in
``signoff/pending`` with these figures.

Follow-up sign-off runs
-----------------------

On the same build, from a second clone sharing it:

- Bench cases for the slice's survivors (commits 97582e0, 7d5ec62,
  ad25374), then ``signoff run signoff/aps_slice.toml --record`` at ad25374:
  ``SIGNOFF PASS aps_slice: 28 passed`` (mutants 27 of 30 and 19 of 20),
  the figures written to ``runs/signoff.csv`` (commit f975499).
- ``signoff run signoff/aps_slice.toml`` with that file: ``SIGNOFF PASS
  aps_slice: 29 passed``, the record compared.
- ``signoff run signoff/aps_top.toml --only
  design,size,bench,slack,power,exceptions,routing,constrained,sdc
  --record`` at 6b416c1: the nine checks passed and the top's 13 figures
  were written to ``runs/signoff.csv`` (setup +19.2 ps at SS, hold +1.6 ps
  at FF). The top's ``clocks`` check still fails, so no whole top run was
  repeated.

CI dry runs of ``.ci/run`` in fresh clones with an empty HOME passed 18 of
18 steps at 5dce60b, at f975499 (24 min 31 s, beside the sign-off runs) and
at 6b416c1 (8 min 1 s, beside the top's record run only).

Not checked by this run: the cell count against the plan's figure, which
no check measures (``signoff/pending``).
