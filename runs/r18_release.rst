Release 1.7 run
===============

Both levels laid out again for the calendar-slip mend of review row P10
(RTL of ``aps_align``, commit 1fcb283), with the top's flow changes that
:doc:`r16_top_output_advance` and :doc:`r17_top_output_trial` led to: the
output strips clocked 20 ps before their slice, the hold ECO's clock pass on
the tree's inner nets, and the port ECO's step-down of hold delay cells.

How it ran
----------

In a fresh clone with an empty work folder, on fifteen cores, each stage
from committed files:

- ``make final-slice abstract-slice`` at 1fcb283, 19:31 to 20:50. No slice
  input changed in the later commits, so later runs found the slice up to
  date.
- A first top layout at ce9930e with the input strips clocked 35 ps before
  their slice in place of 45, stopped after global route (below).
- ``make signoff`` at 0a0557a from 21:49: the top from its tree stage on,
  sign-off of both levels and the own checks. The port ECO then held the
  step-down of delay cells alone. It was stopped after the port stage
  (23:05), once the removal of delay cells had passed a whole port stage
  on the routed top of :doc:`r17_top_output_trial`.
- ``make signoff`` at 2307b04 from 23:06, with the hold ECO run again from
  the router's database: every slice step passed, and the top's sign-off
  failed ``electrical`` on one pin (below).
- ``make final-top`` at 554da61 from 00:01 on a copy of that build, from
  the hold ECO on, with the hold ECO's slew repair taking pins that miss
  only at SS. It placed the repeater and was stopped in its port stage at
  00:49, once the sign-off of 2307b04 had shown a second miss that it does
  not mend (below), to leave the cores to the release's checks.

The release layout is that of 2307b04.

The slice's whole sign-off run beside the top's first layout passed every
check but ``record`` (the wire length had moved 3.3%), and ``signoff run
--record`` on eight of its checks wrote the slice's figures (commit
6fb3929) ahead of ``make signoff``.

Input strips 35 ps early
------------------------

To move the earliest sinks of the die 10 ps later for the flat skew, the
first top layout clocked the input strips 35 ps before their slice. At
global route the hold buffers came to 3,657 cells, 373.1 um2 and 12.60% of
cell area, against 2,679 cells and 9.55% at 45 ps in
:doc:`r16_top_output_advance`:

::

    cells 19963 (flops 4223, scan flops 4215, clock gates 1, buffers 8666, hold buffers 3657), taps 19660, fillers 0, macros 6
    hold buffers: 373.1 um2, 12.60% of cell area

The copy inputs need a median 34.6 ps at FF (:doc:`r17_top_output_trial`),
a few ps below one HB4xp67, so a small shift of their capture clock takes
many of them to two cells. The layout was stopped and the advance set back
to 45 ps.

Results
-------

The summary of ``make signoff`` at 2307b04:

::

    PASS  signoff-slice (1243 s)     SIGNOFF PASS aps_slice: 29 passed
    PASS  top (2742 s)
    PASS  hold-share-top, vt-share-top, floorplan-top, scan-top (2466 s), scan-inputs-top
    FAIL  signoff-top (3053 s)       SIGNOFF FAIL aps_top (not signed off): 28 passed; failed: electrical; open: clocks
    FAIL  flat-timing (453 s)
    FAIL  flat-clock (300 s)
    PASS  clock-report (316 s), views (375 s)
    signoff: 16 passed, 3 failed
    signoff: failed steps: signoff-top flat-timing flat-clock

Slice. Synthesis 46,454 cells, 44,629 placed, 55,021 routed with 9,305
hold buffers (9.50%); no overflow, no router violation. Sign-off: setup
+9.2 ps at SS, hold +0.2 ps at FF on the input ``cfg_wdata[13]`` against
the budgets' -45 ps minimum, drop 0.361% VDD and 0.397% VSS, mutants 27 of
30 and 19 of 20, coverage 99.5% of lines and 96.8% of branches, record
compared. Own checks: insertion 237.2 and 168.9 ps, skew 63.3 and 46.1 ps
at SS and FF, SLVT 8.06%, scan shift and scan input trace pass.

Top. Global route: 3,638 hold buffers, 12.53% of cell area, setup -8.7 ps
at SS. The copy inputs took 2,923 of them against 2,061 in
:doc:`r16_top_output_advance` with the same advances; a copy input traced
at global route carried two HB4xp67 and 58.7 ps of hold against one cell
and 22.8 ps there. The hold ECO placed 110 delay cells and one clock
repeater and moved five clock sinks. The port stage:

::

    ECO recover: 361 delay cells removed, 36.8 um2 less, fast hold WNS 4.9 ps
    ECO port: 14 chains moved, 6 delay cells added, 42 steps down, 45 endpoints estimated below the floor, fast hold WNS 4.9 ps
    ECO recover: 2112 delay cells stepped down, 60.2 um2 less, 2339 kept at a step, fast hold WNS 4.9 ps
    ECO DRC: 0 violations on 0 nets after the ECO's route

Sign-off passed every other check, the record compared: setup +1.8 ps at
SS, hold +3.7 ps at FF, drop 1.18% VDD and 1.41% VSS, port skew 33.8 ps,
DRC, LVS, mutants 30 of 30 and 20 of 20, coverage 99.5% and 97.4%:

::

    FAIL  electrical   9 of 13 items passed, 401 s
            fail slew/func/SS: 1 pins over; worst wire7619/A 0.338 ns (at most 0.32)
            fail slew/func/TT: 1 pins over; worst wire7619/A 0.3202 ns (at most 0.32)
    OPEN  clocks       11 of 13 items passed, 971 s
            fail slew/func/TT: 74.055 ps (at most 60), u_clk_div.axi_phase$_DFF_P_/CLK; 1 of 4223 pins over

(``clocks`` shows as open because the pending list of that commit still
held the release 1.6 row of the same check.) Own checks of the top and
across both levels:

::

    PASS hold buffers: 3393 cells, 281.6 of 2870.4 um2, 9.81% of cell area (limit 10%)
    PASS SLVT: 2297 of 19697 cells (LVT 8862, RVT 8538), 11.66% (limit 32%)
    FAIL setup slow: WNS -35.1 ps
    setup slow top only: -35.1 ps, aps3_ready to g_slice[3].g_present.u_retime.aps_data[24]$_DFFE_PP_/D
    FAIL skew slow: 106.6 ps (limit 100 ps)
    PASS flat_timing fast  (hold +2.6 ps, slice 4 into its strip; top to slice +43.9 ps)
    PASS flat_clock fast   (insertion 403.9 ps, skew 79.2 ps)

.. list-table::
   :header-rows: 1

   * - figure
     - :doc:`r15_release`
     - this run
   * - top hold buffers
     - 10.94%
     - 9.81%
   * - top clock slew at TT
     - 65.1 ps (``cfg_rdata[2]`` strip register)
     - 74.1 ps (``u_clk_div.axi_phase``); the former pin has a repeater
   * - top slew
     - met
     - 338.0 ps at SS on one pin
   * - flat setup at SS
     - -11.7 ps
     - -35.1 ps
   * - flat skew at SS
     - 100.0 ps
     - 106.6 ps
   * - top setup, hold (sign-off)
     - +19.2 ps, +1.6 ps
     - +1.8 ps, +3.7 ps

Diagnosis
---------

- Top slew. The pin sits behind a 139.9 um wire from a repeater of the
  slice crossings and meets at FF, where the hold ECO's slew repair looks.
  Commit 554da61 makes that repair read the slow table taken before the
  ECO; its layout placed the repeater and was not finished.
- Clock slew. ``u_clk_div.axi_phase`` hangs 85.8 um from its driver on an
  inner net of the tree. The hold ECO's clock pass now checks such sinks,
  but leaves registers that reach a port through three gates or fewer, and
  this one reaches ``axi_phase``. A repeater there was not tried, since it
  moves the register in the port skew window.
- Flat setup. The new slice's registers come later against the top's
  (flat timing's reference 32.9 ps after the top's own mean at SS, 28.8 ps
  in :doc:`r15_release`), and the worst path crosses a 113.9 ps delay cell
  between the enable's OA211 and AOI21, which the port ECO keeps for that
  pin's hold. The port ECO left 45 endpoints below its floor.
- Flat skew. Slice 1's latest registers come at 534.6 ps (527.7 ps
  before), the slice's own tree being 8.3 ps longer (237.2 against
  228.9 ps), and slice 3's input strip at 428.0 ps.

The clock report of the run is committed (its first line names the run);
a second run of the same script on the same build beside the lanes gave
the same report.

CI dry runs of ``.ci/run`` in fresh clones with an empty HOME passed 18 of
18 steps at 66d8b23 (569 s) and at d016eae (540 s), each beside flow runs.

Not checked by this run: the cell count against the plan's figure, which
no check measures (``signoff/pending``).
