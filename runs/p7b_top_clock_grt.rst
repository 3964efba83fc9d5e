Top clock at global route: where the estimate fails
===================================================

A study on a copy of the global-routed top of :doc:`p7_top_decap`
(``5_1_grt.odb``), to find why the routed clock does not follow the balance
that the tree stage makes on estimated wires. Nothing here changed the flow,
and no detailed route was run on its result.

Arrivals at SS, without derates, min / mean / max in ps, by register group
of ``flow/aps_top/clock_trunk.tcl``. Slice rows add the slice view's clock
latency (250 to 331 ps) to the pin arrival. Column (a) uses the tree stage's
estimate (clock wires on M6 and M7), column (b) global-route parasitics::

  group        (a) estimate          (b) global route     feeder (b-a)
  slice 0-3    804-806/846-847/888   800-805/840-846/888    +1
  input_0      840/845/863           925/931/955            +60.5
  input_1      841/846/856           948/954/962            +75.5
  input_3      841/846/866           889/894/918            +6.7
  output_1     842/846/854           961/965/972            +83.8
  output_3     841/846/853           869/876/883            +11.2
  spine_0-3    842-846/846-848/890   861-878/863-883/910    +1.5 to +2.9
  west         836/846/861           847/858/871            +1.4

Findings:

- Most of the error is in the feeders from the spine taps to the strips,
  single unbuffered nets of 262 to 297 um. Seven of the twelve route 147 to
  314 um on M4 and M5, down the 10.8 um channels between slices, and come
  49 to 84 ps late. The other five stay on M6 and M7 with 30 to 85 um of
  detour and come 7 to 44 ps late.
- The clock layer range (M6 to M7, set in ``flow/aps_top/route.tcl``) is
  stored in the database, yet 13 of the 106 trunk, feeder and chain nets
  and 31 of the 52 upper tree nets carry more than 10 um on M2 to M5. A
  second global route gave the same result. The cause was not found.
- The chains come 5 to 30 ps late, the trunk 4 to 9 ps and the leaf trees 2
  to 9 ps. The slice pins match within 6.5 ps at global route, so the 100 ps
  between columns seen in flat timing of :doc:`p6_top_groups` arises after
  global routing.
- The divider register ``u_clk_div.divided`` is a core_clk sink that must
  sit early so that the axi_clk registers line up. Over all core_clk sinks
  the skew cannot pass while it is counted.

A trial hook for the global-route stage inserted delay cells at the ends of
the early groups' chains (37 cells, 3.2 um2). Skew over the core_clk groups
fell from 172.5 to 88.2 ps at SS and from 140.6 to 80.9 ps at FF, but with
the divider register counted it stayed at 354.1 ps at SS, insertion rose
from 972.4 to 1001.6 ps, and setup at SS fell from -285.5 to -343.6 ps on
the reset path to the far strip. Hold TNS at SS fell from -26,381 to -90 ps.
The hook did not land: delay alone cannot meet insertion, and the feeders
need buffering along their vertical runs, or routing that keeps to M6 and
M7, in the tree stage.
