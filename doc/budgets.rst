Slice budgets
=============

The slice is hardened once and placed six times in the top (up to eight), so
one set of port budgets stands for every placement. Every slice port is
registered inside the slice and one register hop from a top register, and
each budget covers that hop. Delays count from the mean clock arrival at the
slice's registers (``at_mean_arrival`` in the constraints), so the clock
insertion of the top and of the slice stays outside them.

Port budgets
------------

The slice's sign-off configuration and its constraints hold these numbers.
``make check-budgets`` compares the table below with both and fails on any
difference.

.. list-table:: Slice port budgets
   :header-rows: 1

   * - mode
     - ports
     - direction
     - minimum (ps)
     - maximum (ps)
     - driver or load
   * - func, shift
     - ``core_clk``
     - clock
     -
     -
     - BUFx8_ASAP7_75t_R
   * - func
     - ``wk_*``, ``pt_*``, ``aps_ready``
     - input
     - -45
     - 150
     - BUFx4_ASAP7_75t_R
   * - func
     - ``sel_*``, ``aps_valid``, ``aps_data*``
     - output
     - 0
     - 150
     - 10 fF
   * - func
     - ``cfg_req``, ``cfg_we``, ``cfg_addr*``, ``cfg_wdata*``, ``tick_*``,
       ``rst_n``, ``scan_in*``
     - input
     - -45
     - 400
     - BUFx4_ASAP7_75t_R
   * - func
     - ``scan_en``
     - input
     - -45
     - 350
     - BUFx4_ASAP7_75t_R
   * - func
     - ``cfg_ack``, ``cfg_err``, ``cfg_rdata*``, ``cfg_ready``,
       ``alm_status*``, ``scan_out*``
     - output
     - 0
     - 350
     - 10 fF
   * - shift
     - ``*``
     - input
     - -45
     - 4000
     - BUFx4_ASAP7_75t_R
   * - shift
     - ``*``
     - output
     - 0
     - 4000
     - 10 fF

Where the numbers come from
---------------------------

Each maximum is the longest hop that the top's floorplan allows, at SS, with
margin. The top places its registers as follows (Araucaria-APS plan,
Floorplan).

- Copy, selected and APS ports face the slice's die edge. Their retiming
  registers and skid buffers stand in the 8.64 um strip just outside the
  slice's pins. Clock to output (about 55 ps), up to 25 um of wire with one
  buffer (about 25 ps) and 20 ps of local skew make about 100 ps, which is
  budgeted as 150 ps each way.
- The configuration bus, the ticks and the slice reset come from the bridge,
  timebase and reset registers at the west end of the spine. The farthest
  slice pin (column 3) is up to 600 um of buffered wire away, about 270 ps,
  so these inputs get 400 ps and the outputs back to the spine 350 ps.
- ``scan_en`` comes from the top's port over the same distance, timed from
  the clock edge in the flow, and gets 350 ps.
- Scan data follows the chains from slice to slice. Within a slice row the
  hop is one column (about 200 um). The hop from slice 3 to slice 4 crosses
  the die and cannot meet setup at functional speed. No slice takes
  ``scan_in`` with ``scan_en`` at 0, so the top's constraints leave the
  setup of the hops between slices to the shift mode.
- Every input has a minimum of -45 ps, derived below, and every output a
  minimum of 0.
- In shift mode the period is 10 ns, and every port gets 4 ns each way. Hold
  does not depend on the period, so the minimums are those of func mode.
- Drivers and loads are those of the top's own ports: a BUFx4 on every
  input, a BUFx8 on the clock and 10 fF on every output.

Minimum input delays
--------------------

The top clocks the registers that launch into a slice ahead of that slice's
mean arrival. The input-side strip registers (the sources of ``wk_*``,
``pt_*`` and ``aps_ready``) are clocked ``TRUNK_INPUT_ADVANCE`` (45 ps)
before their slice's port registers, because at the mean each copy-input
bit of the top needed about two delay cells of its own (Araucaria-APS plan,
Distribution). The west registers, which drive the configuration bus, the
ticks and the reset, are balanced on the mean of all slice pins, so they
come early against the slices clocked latest (slices 1 and 5). A
minimum input delay is therefore the earliest launch, counted from the
slice's mean, plus what the hop adds for certain:

- The launching register's clock to output. Every top flop is an
  ``SDFHx1`` in LVT, or its SLVT twin where the top's SLVT stage swaps it.
  We credit the SLVT cell's least value in the kit's Liberty (5 ps of clock
  slew, 0.72 fF), 40.7 ps at SS and 22.9 ps at FF, with the 5% early
  derate: 38.7 ps and 21.8 ps.
- The wire. From a strip register to its slice pin it is a few microns
  across the strip and adds under 1 ps, so none is credited. None is
  credited from the west registers either, although slices 1 and 5 lie at
  least one column from them.
- A margin of 10 ps for slices 6 and 7, which no built top places. They
  would share the clock taps of columns 2 and 3 with slices 2 and 3. The
  north slices that are built come within 5.3 ps of the south slice of
  their column and never earlier than it, and the margin is about twice
  that.

The earliest launches are those of the release top (run ``r13_release``,
``make clock-report``), from the late arrivals of the top's registers
against the mean of each slice's registers. The strip columns hold the
retiming registers of both sides. The west columns give the earliest of the
367 west registers (451.1 ps at SS, 344.5 ps at FF).

.. list-table:: Top registers against each slice's mean, run r13_release (ps)
   :header-rows: 1

   * - slice
     - strip, mean, SS
     - strip, earliest, SS
     - west, earliest, SS
     - strip, mean, FF
     - strip, earliest, FF
     - west, earliest, FF
   * - 0
     - -30.6
     - -48.4
     - -51.1
     - -9.1
     - -22.1
     - -29.0
   * - 1
     - -48.9
     - -71.6
     - -69.5
     - -29.1
     - -48.1
     - -41.2
   * - 2
     - -36.4
     - -63.0
     - -57.2
     - -18.9
     - -38.0
     - -34.0
   * - 3
     - -32.7
     - -57.9
     - -52.8
     - -18.5
     - -38.4
     - -34.3
   * - 4
     - -25.7
     - -48.3
     - -51.0
     - -4.7
     - -21.6
     - -28.9
   * - 5
     - -48.8
     - -66.3
     - -69.5
     - -29.4
     - -43.6
     - -41.1

Slice 1 binds in both groups. The spread over the six placements is taken
whole, since one constraint set serves them all:

=====================================  ========  ========
minimum input delay (ps)               SS        FF
=====================================  ========  ========
earliest strip register (slice 1)      -71.6     -48.1
clock to output credited               +38.7     +21.8
margin for slices 6 and 7              -10.0     -10.0
copy ports and ``aps_ready``           -42.9     -36.3
earliest west register (slice 1)       -69.5     -41.2
clock to output credited               +38.7     +21.8
margin for slices 6 and 7              -10.0     -10.0
spine inputs                           -40.8     -29.4
=====================================  ========  ========

The scan inputs have more room. A slice's ``scan_in`` from the slice before
it in the chain changes no earlier than that slice's mean, because of the
0 ps minimum on ``scan_out``, and the slices' means lie within 18.5 ps of
each other at SS (12.3 ps at FF). ``scan_en``, and ``scan_in`` of slice 0,
come from the top's ports, whose minimum of 0 counts from the mean over the
top's registers (473.1 ps at SS and 361.2 ps at FF in the same report).
Against slices 0 and 4 that gives -39.1 ps at SS with the margin, and
against slice 1 -57.5 ps. Slices 1 to 3 and 5 lie at least 261 um of wire
from the west edge, which takes far longer than the 12.5 ps missing.

Every input gets the lowest bound rounded down to 5 ps, -45 ps, in both
modes. One figure serves both corners, since the timer takes one minimum
for all of them, and SS binds.

Clock latency window
--------------------

The budgets hold only while the top clocks its registers within these
bounds of the mean arrival at each slice's registers, at SS and at FF:

- A top register that launches into a slice comes no earlier than the
  -45 ps minimum less the credited clock to output, 83.7 ps before the mean
  at SS and 66.8 ps at FF, and no later than 20 ps after it.
- A top register that captures from a slice comes within 20 ps of the mean.
- The slice's clock pin is reached early enough that its latest sink stays
  within the specification's 595 ps of insertion.

On the release top the earliest register, facing slice 1, stays 12.1 ps
inside the first bound at SS and 18.7 ps at FF. The latest strip register
of slice 3 comes 34.1 ps after that slice's mean at SS and 28.6 ps at FF,
outside the 20 ps, and the clock report does not tell which side it is on
(see the misses below). ``make clock-report`` prints the insertion of each
slice placement and of the top's registers facing it.

The slice's own tree sets the last bound. The slice of run ``r13_release``
is the routed slice of run ``r6_release``, byte for byte, and
``make clock-report-slice`` gives, SRAM clock pins included:

==========================================  ========  ========
figure                                      SS        FF
==========================================  ========  ========
insertion, clock pin to latest sink         237.8 ps  169.1 ps
skew over the slice's sinks                 52.8 ps   43.1 ps
latest arrival allowed at the clock pin     357.2 ps  425.9 ps
==========================================  ========  ========

The last row is 595 ps less the first. On the release top every slice's
registers stay within 544.4 ps at SS and 410.1 ps at FF, so the last bound
is met.

Known misses at these budgets
-----------------------------

- The release slice was laid out and signed off against a minimum of 0 on
  every input, and keeps +1.6 ps of hold at FF there. Against -45 ps the
  same RTL was taken to global route only (run ``r14_slice_input_hold``):
  hold buffers take 9.60% of the cell area, against 8.36% at 0 and the
  specification's 10%, and the inputs keep +17.5 ps of hold at FF in the
  flow's estimate. It has not been routed or signed off.
- The latest strip register of slice 3 lies outside the window's 20 ps. Flat
  timing covers the six built placements, with setup +11.6 ps at SS and
  hold +1.6 ps at FF (+4.1 ps from top to slice), in run ``r13_release``.
- Slices 6 and 7 rest on the 10 ps margin alone until an eight-slice top is
  built and its clock report read.

The check reads the numbers in the table of port budgets only. The window
and the figures of the other tables are not in the constraints, and are
measured by ``make clock-report`` and ``make clock-report-slice``.
