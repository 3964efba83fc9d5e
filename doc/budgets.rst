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
come early against the slices clocked latest (slices 1 and 5 at SS, and
slices 0, 3 and 4, within 0.4 ps of each other, at FF). A minimum input
delay is therefore the earliest launch, counted from the slice's mean, plus
what the hop adds for certain:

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
  would share the clock taps of columns 2 and 3 with slices 2 and 3. In the
  built columns the earliest strip register of slice 5 stays within 0.4 ps
  of that of slice 1, and that of slice 4 comes 4.1 ps earlier than that of
  slice 0 at SS (4.9 ps at FF). The margin covers that with 5.1 ps to
  spare.

The earliest launches are those of the release top (run ``r19_release``,
its port ECO at commit 19ee896, ``make clock-report``), from the late
arrivals of the top's registers against the mean of each slice's registers.
The strip columns hold the retiming registers of both sides, the output
side clocked ``TRUNK_OUTPUT_ADVANCE`` (20 ps) before the slice. The port
ECO clocked the earliest input-side leaves about 15 ps later at SS to keep
the skew over both levels (Araucaria-APS plan, Distribution). The west
columns give the earliest of the 367 west registers (459.8 ps at SS,
347.5 ps at FF).

.. list-table:: Top registers against each slice's mean, run r19_release (ps)
   :header-rows: 1

   * - slice
     - strip, mean, SS
     - strip, earliest, SS
     - west, earliest, SS
     - strip, mean, FF
     - strip, earliest, FF
     - west, earliest, FF
   * - 0
     - -31.7
     - -47.9
     - -45.1
     - -8.2
     - -19.5
     - -27.6
   * - 1
     - -50.6
     - -67.9
     - -47.0
     - -31.0
     - -45.2
     - -25.3
   * - 2
     - -34.8
     - -57.4
     - -35.8
     - -19.2
     - -34.6
     - -19.2
   * - 3
     - -39.1
     - -57.0
     - -39.7
     - -27.2
     - -44.9
     - -27.2
   * - 4
     - -30.6
     - -52.0
     - -44.7
     - -9.6
     - -24.4
     - -27.2
   * - 5
     - -52.3
     - -68.3
     - -46.9
     - -32.1
     - -45.4
     - -25.2

Slice 5 binds the strips at both corners, with slice 1 within 0.4 ps of
it. Slice 1 binds the west registers at SS, with slice 5 within 0.1 ps of
it, and slice 0 at FF. The spread over the six placements is taken whole, since one
constraint set serves them all:

=============================================  ========  ========
minimum input delay (ps)                       SS        FF
=============================================  ========  ========
earliest strip register (slice 5, slice 5)     -68.3     -45.4
clock to output credited                       +38.7     +21.8
margin for slices 6 and 7                      -10.0     -10.0
copy ports and ``aps_ready``                   -39.6     -33.6
earliest west register (slice 1, slice 0)      -47.0     -27.6
clock to output credited                       +38.7     +21.8
margin for slices 6 and 7                      -10.0     -10.0
spine inputs                                   -18.3     -15.8
=============================================  ========  ========

A slice's ``scan_in`` from the slice before it in the chain changes no
earlier than that slice's mean, because of the 0 ps minimum on
``scan_out``, and the slices' means lie within 11.2 ps of each other at SS
(8.4 ps at FF). ``scan_en``, and ``scan_in`` of slice 0, come from the
top's ports, whose minimum of 0 counts from the mean over the top's
registers (464.5 ps at SS and 352.5 ps at FF in the same report). With the
margin that gives, at SS, -41.1 ps against slice 2, -45.0 ps against
slice 3, -50.0 ps and -50.4 ps against slices 4 and 0, and -52.2 ps and
-52.3 ps against slices 5 and 1. Slices 1 and 5 lie at least 261 um of
wire from the west edge, which takes far longer than the 7.3 ps missing.
Slices 0 and 4 stand in the first column and miss by 5.4 ps and 5.0 ps. The
port buffers, the ``scan_en`` tree and the wire to them were not measured,
so these two are listed with the misses below.

Every input gets the lowest bound rounded down to 5 ps, -45 ps, in both
modes. The copy ports bind at -39.6 ps, 5.4 ps above it. One figure serves
both corners, since the timer takes one minimum for all of them, and SS
binds.

The slice of run ``r18_release``, kept in run ``r19_release``, is laid out
with these minimums on every input. Its sign-off timing gives +9.2 ps of
setup at SS and +0.2 ps of hold at FF, the hold on the input path from
``cfg_wdata[13]`` to ``cfg_wdata_q[13]`` timed against the -45 ps minimum.
Flat timing gives
+43.9 ps of hold at FF from top to slice, because the real launches come
far later than the bound. The slice's hold buffers take 9,305 cells, 9.50%
of its cell area against the specification's 10%.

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

On the release top the earliest register stays 15.4 ps inside the first
bound at SS and 21.4 ps at FF (both facing slice 5). At SS every strip
register comes before its slice's mean, the latest 7.8 ps before it
(slice 2). At FF the latest comes 5.9 ps after it (slice 2), and no west
register comes more than 4.2 ps after any slice's mean. The
output strips are clocked 20 ps before their slice, at the edge of the
second bound, and the clock report does not tell them from the input
strips (see the misses below). ``make clock-report`` prints the insertion
of each slice placement and of the top's registers facing it.

The slice's own tree sets the last bound. ``make clock-report-slice`` gives
for the slice of run ``r19_release`` (that of ``r18_release``), SRAM clock
pins included:

==========================================  ========  ========
figure                                      SS        FF
==========================================  ========  ========
insertion, clock pin to latest sink         237.2 ps  168.9 ps
skew over the slice's sinks                 63.3 ps   46.1 ps
latest arrival allowed at the clock pin     357.8 ps  426.1 ps
==========================================  ========  ========

The last row is 595 ps less the first. On the release top every slice's
registers stay within 534.6 ps at SS and 403.9 ps at FF, so the last bound
is met.

Known misses at these budgets
-----------------------------

- The scan inputs of slices 0 and 4 come 5.4 ps and 5.0 ps short of the
  -45 ps at SS in the derivation above, and the delay that would cover
  them was not measured.
- The clock report does not place the output strips against the second
  bound of the window. Flat timing covers the six built placements in run
  ``r19_release``. Hold at FF keeps +2.6 ps, on the path from slice 4's
  ``aps_data[26]`` to its strip register ``skid_data[26]``, +43.9 ps from
  top to slice and +7.4 ps inside a slice, and hold at SS keeps +20.7 ps.
  Setup at SS keeps +9.2 ps inside a slice, +240.8 ps from top to slice and
  +246.5 ps from slice to top. The flat setup miss from ``aps0_ready``
  lies inside the top and outside these budgets (Araucaria-APS integration
  notes, Not signed off).
- Slices 6 and 7 rest on the 10 ps margin alone until an eight-slice top is
  built and its clock report read.

The check reads the numbers in the table of port budgets only. The window
and the figures of the other tables are not in the constraints, and are
measured by ``make clock-report`` and ``make clock-report-slice``.
