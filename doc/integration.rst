Araucaria-APS integration notes
===============================

``aps_top`` is a hard block of 855.36 x 427.68 um in ASAP7, clocked at
1.0625 GHz. It holds six ``aps_slice`` blocks (``NUM_SLICES`` = 6) in a
floorplan of eight sites: slices 0 to 3 along the south edge, 4 and 5 along
the north edge, and two north sites empty. The block routes signals on M1 to
M7 and takes its supply on M8 and M9. Ports and registers are specified in
:doc:`interface`, and the slice's port budgets in :doc:`budgets`.

Release 1.8 keeps the slice and the top's layout up to its detailed route
from release 1.7 (run ``r18_release``, commit 2307b04), takes the top's
hold ECO and SLVT stage from that run's later layout at commit 554da61,
and runs the top's port and final stages again with the port ECO of
commit 19ee896; its ``make signoff`` run, on that build, is
``r19_release``. Both levels
end in SIGNOFF PASS in that run. The block is not signed off as a whole:
flat timing misses setup at SS (see the last section). Figures in these
notes come from ``r5_release`` unless a section names another run.

Views
-----

``make views`` builds both levels from a clean checkout and writes the
hand-off views into ``build/views``. Views are built, never committed.

.. list-table::
   :header-rows: 1

   * - folder
     - contents
   * - ``gds``
     - ``aps_top.gds`` with the slices merged, as the flow writes it, and
       ``aps_slice.gds``
   * - ``lef``
     - ``aps_slice.lef``, the slice's abstract from the routed slice
   * - ``lib``
     - ``aps_slice_SS.lib``, ``aps_slice_TT.lib``, ``aps_slice_FF.lib``
   * - ``netlist``
     - ``aps_top.v`` (slices as instances of ``aps_slice``) and
       ``aps_slice.v``, without physical-only cells
   * - ``spef``
     - ``LEVEL_SS.spef``, ``LEVEL_TT.spef`` and ``LEVEL_FF.spef`` for each
       level
   * - ``sdc``
     - ``LEVEL_MODE_CORNER.sdc`` for the modes ``func`` and ``shift`` at SS,
       TT and FF

The flow's own SPEF serves as TT. SS and FF are extracted again from the
routed database, one corner a session (``scripts/view_spef.tcl``). ASAP7 has
one set of extraction rules, and all three carry the same RC.

Each SDC is the level's constraints for one mode as sign-off reads them,
written out whole by OpenSTA on the routed database with its SPEF
(``scripts/view_sdc.tcl``). The port budgets count from the mean clock
arrival at the registers. In the written file that mean becomes a
``-reference_pin`` on the register nearest it, chosen at each corner, and
every corner has its own file. The written files carry no comments. The
reason for each exception is in the constraint files under
``constraints/``.

On the slice routed at commit df1d3c7, the written SDC gave the same worst
setup and hold slack as the committed constraints (func at SS and FF, shift
at SS), and the extracted SS and FF SPEF equalled the flow's but for the date
line. The top's views were not built, since no routed top existed at that
commit.

Pins
----

Pins are placed by script. Slice ``i``'s data pins stand on its die edge
directly outside the slice, over the span of the slice's own pins. Every
other port is on the west edge beside the spine.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - layer
     - position (um)
   * - ``wk<i>_*``, ``pt<i>_*``, ``sel<i>_*``, ``aps<i>_*``, i = 0 to 3
     - south
     - M5
     - x 73.0 to 240.2 for slice 0, then every 198.72 um east
   * - the same, i = 4 and 5
     - north
     - M5
     - above slices 0 and 1
   * - ``core_clk``
     - west
     - M4
     - y 213.85, the middle of the spine
   * - ``rst_core_n``, ``rst_axi_n``, ``scan_en``, ``scan_in``,
       ``scan_out``, ``test_mode``
     - west
     - M4
     - y 215.9 to 278.8
   * - ``alarm_irq``, ``alarm_status``
     - west
     - M4
     - y 202.9 to 211.8
   * - ``axi_*``, ``axi_phase`` included
     - west
     - M4
     - y 148.9 to 201.8

Positions are read from the top placed at commit df1d3c7, whose floorplan
and pin scripts are those of run ``p7_top_decap``. The top keeps the ports of
slices 6 and 7 at six slices. Their inputs are not read and their outputs
are held low, and the flow's pin placer puts their pins wherever it finds
room, not at their sites.

Clock
-----

``core_clk`` enters on the west edge and is the only clock to connect.
``axi_clk`` is made inside the block by a clock gate that passes every other
``core_clk`` pulse, so it runs at half the rate and is high for half a
``core_clk`` period. The top builds
a trunk along the spine, around the keep-out, with one tap a slice column,
and every group of top registers has its own feeder and chain from its tap.
Each feeder to a strip is drawn down the nearest channel, with a buffer at
each end.

The chip's interface registers must be balanced against the clock arrival at
the top's port registers, because every top port budget counts from the
mean of that arrival. The specification allows at most 595 ps of insertion
on ``core_clk`` and 714 ps on ``axi_clk``. The release top meets both at
both corners (run ``r19_release``):

.. list-table::
   :header-rows: 1

   * - figure (ps)
     - SS
     - FF
     - source
   * - ``core_clk``, latest sink
     - 534.6
     - 403.9
     - ``make flat-clock``
   * - ``core_clk``, skew over all sinks
     - 96.4
     - 76.5
     - ``make flat-clock``
   * - ``axi_clk``, latest sink
     - 472.7
     - 359.1
     - ``make flat-clock``

The earliest sink is the latest less the skew over all sinks. The skew
meets the 100 ps limit at both corners, 3.6 ps inside it at SS, because
the port ECO clocks the earliest top registers later (Araucaria-APS plan,
Distribution). The port
budgets count from the mean arrival at the top's own ``core_clk``
registers, and the chip should balance its interface registers to that
mean. ``make flat-timing`` takes its mean over the slices' registers as
well, so in run ``r19_release`` its reference register lies 31.7 ps after
the top's mean at SS and 16.6 ps at FF, and it times the ports that much
later than the top's own sign-off does. ``make clock-report`` gives the insertion of every slice
placement and every SRAM and register file clock pin at SS and FF, and its
output on the top of run ``r19_release`` is committed as
``doc/clock_report.txt``.

Port budgets
------------

All delays count from the mean clock arrival at the top's port registers.
Every input is driven as a BUFx4_ASAP7_75t_R, ``core_clk`` as a
BUFx8_ASAP7_75t_R, and every output sees 10 fF.

=============================================  ==========  ============
ports                                          clock       max (ps)
=============================================  ==========  ============
``wk<i>_*``, ``pt<i>_*``, ``aps<i>_ready``     core_clk    490 input
``sel<i>_*``, ``axi_phase``                    core_clk    420 output
``aps<i>_valid``, ``aps<i>_data``              core_clk    375 output
``alarm_*``                                    core_clk    330 output
AXI4-Lite                                      axi_clk     750 each way
``scan_en``, ``scan_in``                       core_clk    490 input
``scan_out``                                   core_clk    420 output
=============================================  ==========  ============

Every minimum is 0. In shift mode every port gets 4 ns each way of the
10 ns period. ``rst_core_n`` and ``rst_axi_n`` are bounded to 941 ps from
the port with no clock latency and have no hold check, because they are
synchronized inside.

Resets
------

Both resets are active low, asserted asynchronously and released through a
synchronizer in their own domain. Each acts two to four cycles of its clock
after the port changes. ``core_clk`` must therefore run while a reset is
asserted.

- At power-on both are asserted together. Only then are the divider and
  ``axi_phase`` reset.
- Either may later be asserted alone, in any order, with the outcome that
  :doc:`interface` gives under Clocks and resets.
- After ``rst_core_n`` is released each slice clears its register files in
  64 cycles. Until every slice is ready, AXI4-Lite accesses get SLVERR. The
  AXI4-Lite port accepts an access in the first ``axi_clk`` cycle after its
  own reset ends.

Test mode and scan
------------------

``test_mode`` is 0 in functional operation. At 1, the gate passes every
``core_clk`` pulse to ``axi_clk``, the reset synchronizers are bypassed so that a reset acts at
the next edge, and ``axi_phase`` is undefined. ``scan_en`` selects shift.
Scan shifts at 100 MHz through ten chains:

=======  ==================================================  ================
chain    flops                                               length
=======  ==================================================  ================
0 to 7   chain ``k`` of slice 0, then of slices 1 to 5       5,862 to 5,868
8        the top's ``core_clk`` registers                    3,953
9        the top's ``axi_clk`` registers                     262
=======  ==================================================  ================

A slice chain holds 977 or 978 flops. Lengths are from ``make scan-sim-top``
and ``make scan-sim-slice`` in run ``r5_release``, which flushed every chain
with no wrong bit.

Supply and IR drop
------------------

``VDD`` and ``VSS`` are the only supplies. The block's supply pins are its
M9 straps, 1.8 um wide and repeated every 8 um across the die for each
rail, the two rails 4 um apart. M8 straps run under them every 6 um, and
the top's M7 straps, on an 11.04 um pitch, join the slices' M6 straps. Sign-off feeds
each rail from 16 um bumps on a 50 um pitch on M9. The drop figures below
hold only if the chip feeds each rail at least that densely.

The 2% drop limit counts from those bumps to the cells and is shared out,
because the drops of the two levels add:

==========================  =========  ================================  ============================
level                       share      measured                          run
==========================  =========  ================================  ============================
top, bumps to slice pins    1.5%       1.18% VDD, 1.41% VSS              ``r19_release``
slice, pins to cells        0.5%       0.361% VDD, 0.397% VSS            ``r19_release``
total                       2%         1.54% VDD, 1.81% VSS              ``r19_release``
==========================  =========  ================================  ============================

Drop rests on the specification's SRAM powers (2.5 mW per 256x128, 1.0 mW
per 256x32, 0.5 mW per register file) and is an estimate. Each slice draws
77.7 mW in the bench's workload at TT (run ``r19_release``).

The top's figures are read from the log of sign-off's ``ir`` check. In
``r1_release`` the top missed its share on VSS (1.79%) because slices
190.51 um wide moved their pins off the M7 strap pairs; the slices are
187.92 um wide again. The slice's worst drop sits at a register file's own
supply pin.

Keep-out
--------

The chip's thermal and process monitor sits in a 36 x 36 um square centred
at (530.32, 213.84) um, 0.62 of the width and half the height, in the spine.
With its 4 um halo the block keeps the square from 508.32 to 552.32 um in x
and 191.84 to 235.84 um in y free of cells and of M1 to M7 wires (a hard
placement blockage and routing obstructions). Only the M8 and M9 supply
straps cross it. ``make check-floorplan-top`` found no cell and no wire
there on the routed top of run ``r5_release``.

Empty north sites
-----------------

The north row keeps room for slices 6 and 7 in columns 2 and 3 (x 460.08 to
648.00 and 658.80 to 846.72 um, y 280.80 to 419.04 um). At six slices they
hold no slice and the block outline is the same as at eight. An eight-slice
build needs:

- ``NUM_SLICES`` set to 8, a change of the frozen RTL that needs its reason,
  and the whole top flow run again. The floorplan script then places slices
  6 and 7 in MX at these sites and their data pins on the north edge above
  them, as for slices 4 and 5.
- Retiming registers for the two slices in the north strip. The clock taps of
  columns 2 and 3 then drive two slices each, as the slice pin chains
  already allow for.
- Supply for two more slices (about 150 mW at TT). At six the top drops
  1.37% of its 1.5% share on VSS.

Abstract limits
---------------

- The SRAM and register file views of the kit are typical only. They serve
  every corner with a 10% derate. Slice timing through the macros, the
  slice's Liberty at SS and FF, power and drop are therefore estimates.
- The slice's Liberty is a timing model written from the routed slice, one
  corner a session, without input drivers. It has no internal paths, and
  timing at the top by the model leaves out paths inside the slice.
  ``make flat-timing`` times both levels flat with their SPEF.
- The slice's LEF blocks M1 to M6 over the whole slice.
- This hand-off gives no LEF or Liberty of ``aps_top`` itself. The chip can
  time the block flat from its netlists, SPEF and SDC.

Not signed off
--------------

In the ``make signoff`` of release 1.8 (run ``r19_release``) the slice ends
in SIGNOFF PASS with 29 checks and the top with 30, each with its record
compared. These items miss:

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - flat setup at SS
     - -19.9 ps (TNS -375.5 ps) from ``aps0_ready`` to slice 0's strip
       register ``aps_data[36]``, a path inside the top
       (``make flat-timing``)
   * - cell count
     - 349,841 routed cells at six slices (55,021 a slice and 19,715 in
       the top, hold buffers included, taps and fillers left out) against
       208,000 planned. The
       slice has 46,454 cells after synthesis and 44,629 after placement.
       The best of three synthesis attempts gave 48,821 cells a slice at
       global route (run ``r12_slice_cells``).

Both misses are kept in ``signoff/pending`` with their causes.

The ``aps*_ready`` ports, captured by the output strips' ``aps_data``
enables, are the ports nearest their setup budget. The path from
``aps0_ready`` misses by 19.9 ps at SS in flat timing against the
budget's 490 ps of input delay (setup slack moves one for one with the
input delay), and meets the top's own sign-off with +16.6 ps. Flat timing
launches the ports from its own reference, 31.7 ps after the top's mean at
SS, and the output strips are clocked 20 ps before their slice's port
registers (``TRUNK_OUTPUT_ADVANCE``). The same paths are checked for hold at
0 ps of minimum input delay: at FF they need 65 to 85 ps from the port to
the register, which delay cells give, and those cost two to four and a
half times their FF delay at SS. In the port stage's table 34 enables
stand below 37 ps of setup at SS at the top. Hold on these inputs meets in
flat timing, which keeps at least +5.2 ps at FF on every path inside the
top. Against flat timing's reference, the miss closes for a chip whose
``aps*_ready`` arrive by 470 ps after it, the budget's 490 ps less 20 ps.

Sign-off's ``slack`` check times the slices by their Liberty and gives the
top a worst setup slack of +16.6 ps at SS and a worst hold slack of
+4.3 ps at FF. Flat, hold meets at both corners (+2.6 ps at FF and +20.7 ps
at SS), and insertion and skew meet, but setup misses at SS as listed
above.
Hold buffers and SLVT cells take these shares:

.. list-table::
   :header-rows: 1

   * - share
     - measured
     - limit
   * - top hold buffers
     - 9.88% of cell area (3,407 cells, 283.9 of 2,873.2 um2)
     - 10%
   * - slice hold buffers
     - 9.50% of cell area (9,305 cells, 678.3 of 7,140.3 um2)
     - 10%
   * - top SLVT cells
     - 11.53% (2,274 of 19,715 cells)
     - 32%
   * - slice SLVT cells
     - 8.06% (4,433 of 55,021 cells)
     - 32%

The input-side strip registers are clocked 45 ps before their slice's port
registers (``TRUNK_INPUT_ADVANCE``), so they are the earliest ``core_clk``
sinks. The slice's budgets give its inputs a minimum of -45 ps for that
advance (:doc:`budgets`, Minimum input delays), and the clock report of run
``r19_release`` supports it for the copy ports, which bind at -39.6 ps at
SS. The scan inputs of slices 0 and 4 are the exception
(:doc:`budgets`, Known misses at these budgets). The release slice is laid out against that minimum on every input.
It keeps +9.2 ps of setup at SS and +0.2 ps of hold at FF, the latter on
``cfg_wdata[13]`` against the -45 ps bound, while flat timing, which
launches from the real strip and west registers, keeps +43.9 ps from top
to slice at FF.
