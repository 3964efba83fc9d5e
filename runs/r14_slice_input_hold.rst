Slice hold at a -45 ps input minimum: probe to global route
===========================================================

The slice's inputs now have a minimum of -45 ps (Slice budgets, Minimum
input delays), where the release slice was laid out with 0. This probe
measures what the new minimum costs in hold buffers, on the release RTL
and flow.

What ran
--------

At commit 8803702, ``make clock-slice`` and then ``make grt-slice``, four
threads pinned to four cores (``SLICE_FLOW`` given on the command line with
``NUM_CORES=4``, since the recipe names eight). The placement is that of
the release runs (41,632 cells, 5,963.1 um2, setup +32.8 ps), because the
minimum input delays reach only hold repair. For a baseline, the tree stage
alone ran again on a copy of the same placement with the constraints of
commit fa60aa9 (minimum 0), in a work folder outside the tree.

The tree stage's repair, with the new minimum:

::

    [INFO RSZ-0046] Found 3126 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -97.626 | -25511.689 | cfg_rdata[11]$_SDFF_PN0_/SI
    PASS hold buffers: 9019 cells, 657.5 of 6850.2 um2, 9.60% of cell area (limit 10%)

The last line is ``scripts/hold_share.tcl`` on the global-routed database.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - input minimum (ps)
     - hold buffers
     - share of cell area
     - hold WNS at FF (ps)
     - setup WNS at SS (ps)
   * - tree
     - 0
     - 3,976
     - 4.47%
     - +9.5
     - +3.0
   * - tree
     - -45
     - 5,266
     - 5.84%
     - +9.5
     - +3.0
   * - global route (:doc:`r5_release`)
     - 0
     - 7,750
     - 8.36%
     - +16.7
     - +12.8
   * - global route
     - -45
     - 9,019
     - 9.60%
     - +15.6
     - +12.0

Hold buffers by the input port that their chain of buffers leads back to,
and the worst hold slack from each group at FF on the global routes:

.. list-table::
   :header-rows: 1

   * - origin
     - tree, 0
     - tree, -45
     - global route, -45
     - worst hold at FF (ps)
   * - ``wk_*``, ``pt_*``
     - 780
     - 1,875
     - 2,063
     - +17.5
   * - ``aps_ready``
     - 0
     - 3
     - 3
     - +21.5
   * - spine inputs
     - 130
     - 279
     - 289
     - +17.8
   * - ``scan_in*``
     - 29
     - 61
     - 65
     - +18.5
   * - ``scan_en``
     - 2
     - 8
     - 15
     - +20.7
   * - inside the slice
     - 3,035
     - 3,040
     - 6,584
     -

The new minimum costs about 1,290 hold buffers, almost all on the copy
inputs, and 1.24 points of cell area at global route. The slice stays
under the 10% limit with 0.40 points to spare (about 27 um2). Setup and
routing are unchanged: no overflow, and setup within 1 ps of the release
at global route. At SS every input keeps over 96 ps of hold.

The margin is thin. A change of synthesis alone moved the share by 1.15
points in :doc:`r12_slice_cells`, and the RTL is changing. If the share
passes 10%, the minimum can be raised without weakening it by crediting
what the budget now leaves out:

- The input-side strip registers could be kept out of the top's SLVT
  stage. The LVT cell's least clock to output (52.0 ps at SS, 26.8 ps at
  FF) would then apply, and FF would bind at about -35 ps.
- The credited clock to output is the Liberty table's corner (5 ps of clock
  slew, 0.72 fF). The strip registers' real clock slew and load, read on
  the release top, would add a few picoseconds at FF.
- Slice 1's earliest strip register comes 22.7 ps before the mean of its
  strip's registers. Tuning each input group's chain on its earliest
  register instead of its mean would gain part of that.

Not checked
-----------

Detailed routing, extraction and sign-off of the slice did not run, so the
hold figures are the flow's estimates. On the release slice, routing and
extraction took up to 8 ps of hold at FF. Flat timing with the top did not
run. The attribution by origin comes from a session script that is not
kept.
