Slice cell count: three synthesis attempts
==========================================

The design routes 324,418 cells at six slices (:doc:`r5_release`) against
the plan's figure of about 208,000 at eight. A slice places at 41,632 cells
against the plan's estimate of 24,000. We tried three synthesis settings
that should give fewer cells without taking any function out, and judged
each at placement.

What ran
--------

Five work folders cloned from commit b658fe5, each with one change to
``flow/common/config.mk`` and four threads, ran ``make place-slice`` and
the placement report. The first repeats the committed settings at four
threads and gave exactly the placement of the release runs, which ran at
eight. Only attempt A ran further, through the tree and global route
with hold repair, and was stopped in detailed routing.

- A: ``ABC_AREA = 1``, ABC's area script (``map -B 0.9`` with area
  recovery) in place of the speed script (five rounds of ``&if -g``
  balancing).
- B: the stock mapping, with the platform's adder map and the ABC pass
  inside ``synth`` (``SYNTH_ARGS`` and ``ADDER_MAP_FILE`` left to the
  platform).
- C: A and B together.
- D: A with ``REMOVE_ABC_BUFFERS = 1``, which takes the 3,987 synthesis
  buffers out at the floorplan and leaves buffering to repair.

The floorplan script sizes the core from the synthesized area, so C and D
got a core about 2% smaller than the committed one. The macro placement and
the grid are the same in every folder.

Results
-------

.. list-table::
   :header-rows: 1

   * - settings
     - synthesized cells
     - placed cells
     - cell area (um2)
     - setup WNS at SS (ps)
     - TNS (ps)
   * - committed
     - 42,722
     - 41,632
     - 5,963.1
     - +32.8
     - 0
   * - A, area script
     - 40,149
     - 39,153
     - 5,732.5
     - +53.5
     - 0
   * - B, stock mapping
     - 42,102
     - 41,505
     - 5,913.8
     - -3.1
     - -95.6
   * - C, A and B
     - 39,167
     - 38,636
     - 5,657.0
     - -2.6
     - -27.0
   * - D, A without synthesis buffers
     - 40,149
     - 39,167
     - 5,733.4
     - +16.5
     - 0

From the placement report of A::

    cells 39153 (flops 7818, scan flops 7818, clock gates 12, buffers 2746, hold buffers 0), taps 3654, fillers 0, macros 9
    slow: setup WNS 53.5 ps, TNS 0.0 ps, hold WNS 2.4 ps, TNS 0.0 ps

A gives 6.0% fewer placed cells and 20.7 ps more setup slack. The other
settings save at most 7.2% and miss setup. None of the three comes near
the plan's figure.

At global route, with hold repaired, most of A's gain is gone. Its faster
logic has shorter short paths, so hold repair added 843 more delay cells
than on the committed slice, and the setup slack it had gained at
placement was spent:

.. list-table::
   :header-rows: 1

   * - global route
     - cells
     - hold buffers, share of cell area
     - setup WNS at SS (ps)
     - hold WNS at FF (ps)
   * - committed (:doc:`r5_release`)
     - 50,469
     - 7,750, 8.36%
     - +12.8
     - +16.7
   * - A, area script
     - 48,821
     - 8,593, 9.51%
     - +3.7
     - +17.3

At six slices A would route about 314,500 cells, 3% fewer than today and
still about 51% over 208,000, with the slice's hold buffers near their 10%
limit.

Cause
-----

The plan's 24,000 cells a slice do not hold for this function in ASAP7.
Of the 42,722 synthesized cells, 7,818 are scan flops, which leaves the
plan about 16,000 cells for everything else, against 34,904 synthesized:
4,612 inverters, 4,158 buffers and 26,134 cells of logic. ASAP7's scan
flop has only a QN output, and 3,967 of the inverters are driven directly
by a flop's QN output, 1,309 of them feeding the next flop's D pin (a
count of each inverter's driver and loads in the synthesized netlist, by a
short script that is not kept). Reaching the figure would take out function, which the
plan rules out.

What stays open
---------------

The cell count stays in ``signoff/pending`` with these figures. Attempt A
is the best of the three, but at global route it saves only 3% of the
cells, has less setup slack and more hold buffers than the committed
slice, and it would change every database and view after synthesis. The
committed settings stay.
