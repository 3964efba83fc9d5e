Araucaria-APS plan
==================

Araucaria-APS is the MTN path protection and OAM engine of an 800G transport
switch, built in ASAP7 at 1.0625 GHz (941 ps). The top level ``aps_top`` holds
``NUM_SLICES`` copies (planned 8, accepted 6 to 8) of one hardened partition,
``aps_slice``. Each slice takes a working and a protect copy of a 100G MTN
calendar of 20 slots, monitors both, aligns them in SRAM skew buffers and
forwards the selected copy of each of up to 20 path groups. The top holds the
AXI4-Lite port, the register bridge, the timebase, alarm aggregation and the
port retiming registers. This note is the specification; ports, formats and
registers are in the interface note.

Sizes
-----

============  ===========  ======  ==============  ======
level         module       copies  cell estimate   SRAMs
============  ===========  ======  ==============  ======
partition     aps_slice    8       24,000          9
top           aps_top      1       16,000          0
============  ===========  ======  ==============  ======

At eight slices this is about 208,000 cells and 72 SRAMs. ``NUM_SLICES`` is
the only sizing parameter.

Rates
~~~~~

A copy port carries two 66b blocks a cycle, 132 bits at 1.0625 GHz, or
140.25 Gb/s. A 100G calendar fills 103.125 / 140.25 = 73.5% of the cycles, so
a slice must forward at least 100 Gb/s of 66b blocks with that fill on both
copies. Each SRAM port gives one access a cycle, so one 256-bit word (two
pairs) written every other cycle and one read every other cycle carry one pair
a cycle each way, which is the port's full rate.

Skew buffer depth
~~~~~~~~~~~~~~~~~

200 ns of differential delay is 213 cycles, or at most 213 pairs at full fill
and 157 at 73.5%. A buffer holds 256 words of two pairs, 512 pairs, so 299
pairs (at least 299 cycles) remain for a silent copy to be detected
(``SILENCE_LIMIT`` at most 255) and for the 448-pair backlog guard.

Slice
-----

Pipeline
~~~~~~~~

The later copy at zero skew, counted in ``core_clk`` edges from a top copy port
to a top selected port:

============================  ==========================================  ======
stage                         registers                                   edges
============================  ==========================================  ======
top input retiming            ``aps_retime`` input registers              1
slice input                   ``aps_slice`` port registers                1
OAM monitor                   header and type decode, BIP and OAM fields  2
word assembly                 assembly register of ``aps_skew_buf``       1
pair queue                    queue entry, by bypass or SRAM read         1
selector                      ``aps_select`` output register              1
slice output                  ``aps_slice`` port registers                1
top output retiming           ``aps_retime`` output registers             1
total                                                                     9
============================  ==========================================  ======

A pair of the earlier copy takes the SRAM path, two edges longer (write on an
even cycle, read on the next odd one, read data into the queue). The later copy
reaches the queue from the assembly register as soon as it is due, so it does
not wait for its word to fill. The limit is 12 edges.

Skew buffer
~~~~~~~~~~~

Each copy has one ``aps_skew_buf``. Only valid pairs are stored, two to a word,
so the buffer is read at the rate the output needs and never starves on idle
cycles that were written with the data (design review, second pass, case 2).

- Every valid pair gets the next pair index (11 bits). Pair ``n`` goes to word
  ``n[8:1]``, lane ``n[0]``. Lane 0 waits in the assembly register. With lane 1
  the word moves to the write register and is written on the next even cycle
  (``phase`` 0). Payload bits go to the two 256x128 SRAMs, and the four sync
  headers, two slot tags, two lane-valid bits and two BAS markers to the
  256x32.
- A word counts as committed from the edge that writes it. Pairs below the
  committed index are read from the SRAM on odd cycles, one word (two pairs,
  or one if the read pointer is odd) per read, when the queue holds at most
  two pairs (three for a single pair). Pairs at or above it are taken from
  the write or assembly register, one a cycle, in cycles with no read data.
- The pair queue has four entries and pops at most one pair a cycle.
- A read pointer that is ahead of the write index waits.

No SRAM word is read before it has been written since reset, because only
committed words are read.

Alignment
~~~~~~~~~

``aps_align`` keeps, for each copy and slot, the sequence number and pair
index of the last BAS block. When a BAS block arrives on one copy and the other
copy's entry for that slot has the same sequence number, the two indices give
the pair offset ``working - protect``. An offset is accepted when a second
match from another slot gives the same one. The mode machine has four states
(none, working alone, protect alone, aligned).

- Alone on copy ``c``, every pair in ``c``'s queue is forwarded as it comes.
- Once an offset is accepted while alone on ``c``, the other copy's read
  pointer is set four pairs past ``c``'s head, minus or plus the offset, and
  ``c`` goes on alone for those four pairs while the other queue fills. The
  aligned state starts where both heads are the same pair, so joining costs
  no output cycle. The output then pops both queues together when both heads
  are present, so it follows the later copy. If the other copy is earlier its
  pairs are already in the buffer. If it is later, its reader waits and the
  output pauses.
- Each copy has a start index: its write index while it is silent, and never
  more than 512 pairs behind its write index. The join waits until the loaded
  pointer is at or above it, so a returning copy is not read from pairs of
  its earlier stream, and until both backlogs stay at or below 440 pairs
  counting the pause, so the 448-pair guard does not undo the join.
- A silent copy (``SILENCE_LIMIT``) or heads with different slot tags leave
  the aligned state for the surviving copy, and a backlog over 448 pairs for
  the copy with the backlog, whose head is the next pair. The surviving queue
  keeps its place, so no pair is lost (design review, second pass, case 1).
- In the aligned state, a run of matches on one new offset, from slots of
  two groups or more, with no match on the offset in force, is a slip of
  whole calendar rounds once a slot of the run matches again. A group with
  its own skew never forms such a run while the other groups' matches agree.
  The sign of the change tells which copy lost pairs, and the other one is
  forwarded alone until the next join.
- Each group's BAS matches are compared with the accepted offset; a group that
  differs raises its alignment defect.

Monitor and defects
~~~~~~~~~~~~~~~~~~~

``aps_oam_mon`` keeps the per-slot state of each copy in a 32x46 register file:
lock, sync-header window and bad counts, BIP-8 accumulator and armed flag. It
reads the row by slot tag at the first stage and writes it two cycles later. A slot that returns one or two cycles later
takes the value in flight from that stage. The register file returns the old
row when read and written at the same address on one edge; the bypass from the
second stage covers it.

``aps_defect`` keeps, per copy, a loss-of-OAM timer per slot, the SF and SD
flags per slot and the BIP error counts per group over the SD window, and
gives SF and SD per group. It also keeps the path ID of each slot's last BAS
block and compares it in every cycle with the expected ID in ``SLOT_CFG``. A
write that changes the expected ID or enables the slot then reaches the group's
SF within 48 cycles, like any other change of the slot's state. A compare made
only at the BAS block would hold its result until the slot's next BAS block,
up to one OAM period later (design review, findings after RTL freeze, case
P1).

APS engine
~~~~~~~~~~

``aps_engine`` keeps each group's state in a row of the 64x64 register file
(rows 0 to 19): effective defects, hold-off and WTR counters, the local
command in force, the last far-end request, the transmitted request and the
selector and bridge. A row is processed in three stages: read (issue the
address), compute (row from the register file, or bypassed), write. A round
robin visits every group every 20 to 32 cycles. A far-end APS block for a group
is issued ahead of the round robin. Because a group can be issued again one or
two cycles after itself, the compute stage takes the row from the compute or
write stage when the group is still there. Per-group flags (tick pending,
command pending, selector) are registers, so the selector and the status
registers never wait for the register file.

The message between two ends and this pipeline were model-checked before the
engine was written (Murphi, ``make model``).

Sweep after reset
~~~~~~~~~~~~~~~~~

After ``rst_n`` rises each slice writes zero to every row of its register files,
one row a cycle (64 cycles), and keeps ``cfg_ready``, ``sel_valid`` and
``aps_valid`` low and copy input discarded until the sweep ends.

Top
---

- ``aps_axil``: AXI4-Lite slave, one write and one read outstanding.
- ``aps_reg_bridge``: carries each access from ``axi_clk`` into ``core_clk``
  and onto the top registers or a slice's ``cfg_*`` bus. Each access carries a
  request tag that only power-on resets. Each half sees the other's reset
  through two registers, so the assertion is synchronous in the receiving
  domain as well as the release.
- ``aps_timebase``: ``tick_ms`` every ``TICK_MS`` cycles, ``tick_s`` every
  ``TICK_S`` ms ticks.
- ``aps_alarm``: sticky and masked alarms, ``alarm_irq``.
- ``aps_retime``: one register on every copy and selected port bit, and a
  two-entry skid buffer on each APS port, placed in the strip between its
  slice and the die edge.
- ``aps_clk_div``: the divide by two, ``axi_phase``, and the clock gate that
  makes ``axi_clk`` from ``core_clk`` (every pulse in test mode and while the
  divider is held at power-on).
- ``aps_rst_sync``: two asynchronous-assert stages, then two plain stages, so
  that every synchronous reset asserts and releases on the clock.
- Core reset distribution: the synchronized core reset feeds the west logic
  directly and each slice column through one register of its own. That
  register resets the column's retiming blocks, and each retiming block
  registers it once more for its slice's ``rst_n``, so no reset path runs
  from the west region to a strip in one cycle. ``test_mode`` bypasses the
  column registers as it bypasses the synchronizers.

Floorplan
---------

Slice
~~~~~

The slice is placed in R0 with its data edge south. Its height is 512 rows of
0.27 um (138.24 um), an even count so that the MX copies in the north row keep
their rails, and the core is inset 2.16 um at the north and south edges so that
the outer rails keep their vias. The width follows from the area at 53%
utilization, counting cells and macros:

=============================  ===========  =================================
item                           area (um2)   source
=============================  ===========  =================================
4 x fakeram_256x128            5,617.9      16.72 x 84.0 um each
2 x fakeram7_256x32            702.2        8.36 x 42.0 um each
2 x fakeregfile_32x46          204.3        6.08 x 16.8 um each
1 x fakeregfile_64x64          234.1        8.36 x 28.0 um
standard cells                 5,759.2      first placement, scan flops in
core at 53%                    23,617       cells and macros / 0.53
=============================  ===========  =================================

With 6% allowed for the growth from clock tree and repair, the core is
187.92 x 133.92 um and the slice 187.92 x 138.24 um (first placement: 50.2%
including taps). This is wider than the 152 um that the plan's 24,000-cell
estimate gave, because the synthesized slice has 42,104 cells.

Each copy's two 256x128 SRAMs stand along the north edge with their pin edges
facing each other across that copy's logic, the working copy in the west half
and the protect copy in the east half. The sideband 256x32 of each copy is
flush with the south edge under its outer payload SRAM, and the monitor's
32x46 sits under the inner one. The 64x64 of the APS engine is centred on the
north edge. Macro lower edges lie on a 2.16 um grid, where rows and M4 tracks
meet. Every gap of 12 um or less between a macro and the core edge or another
macro is a plain channel under a hard placement blockage, because rows that
short get no tap cell.

Pins are placed by script. Copy, selected and APS pins are on the south edge,
each copy's under its half and the selected pins in the middle. ``cfg_*``,
``alm_*``, ``tick_*``, ``rst_n``, scan and ``core_clk`` (in the middle) are on
the north edge, which faces the spine.

Top
~~~

The top keeps four slice columns at every ``NUM_SLICES``: slices 0 to 3 in R0
along the south edge and slices 4 and up in MX along the north edge, so that
every slice's data pins face its die edge. The outline is 2:1:

===========================  ===========  ======================================
item                         size (um)    reason
===========================  ===========  ======================================
west region                  60.0         AXI4-Lite slave, bridge, timebase, alarms
slice columns                4 x 187.92   slice width
channels                     3 x 10.8     plain channels of at most 12 um
east margin                  8.64         row and track grid
width                        855.36
strips                       2 x 8.64     retiming registers, on the 4.32 um grid
slice rows                   2 x 138.24   slice height
spine                        133.92       height left by the 2:1 outline
height                       427.68
===========================  ===========  ======================================

The 36 x 36 um keep-out is centred at 0.62 of the die width and half its
height, in the spine, with a 4 um halo. It has a hard placement blockage and
routing blockages on M1 to M7. The spine leaves about 49 um on each side of
it for the clock trunk and the ``cfg_*``, ``alm_*`` and ``tick_*`` buses.

Clocking
--------

``core_clk`` enters on the west edge, in the middle of the spine. Insertion
is at most 595 ps on ``core_clk`` and 714 ps on ``axi_clk``, and skew at most
100 ps over every ``core_clk`` register and SRAM clock pin of both levels. Both are measured at SS with the late derate
(5%) on every clock path, from the ``core_clk`` port, with the extracted
parasitics of both levels (``make flat-clock``). Before routing the same
figures come from the tree stage's estimate, which draws clock wire as
default-width M6 and M7.

Distribution
~~~~~~~~~~~~

The trunk runs from the pin along the spine, below the keep-out, to the
farthest slice column. It is a chain of BUFx16f buffers of SLVT, evenly
spaced at no more than 180 um, and every clock buffer of the top is SLVT, as
in the slice. A column of two slices has its tap on the spine's middle,
between the two clock pins, and a column of one slice has it beside that
slice's pin, so the slice pins hang on their tap's net. Taps nearer than the
farthest are padded with chains of the same buffers and wire, so that the
padding tracks the trunk across corners. The padding is tuned on the slice
pins' arrivals.

Each group of top registers has a feeder from its column's tap and a chain
of its own, and the tree builder works below the chain only: a slice's
input-side and output-side strip registers, the spine registers nearest the
column, the west logic and the clock gate of ``axi_clk``. A group is clocked one
slice latency after its slice's pin, so that it meets the slice's port
registers, less an advance for the strip: 20 ps for the output-side
registers and 45 ps for the input-side ones (below). A feeder to a strip goes down the channel beside its slice, with
a buffer at each end of the channel, because global routing takes no wire
over a slice. No trunk, feeder or chain net is longer than a stage, except a
channel crossing of about 145 um.

A column's groups are fed from the trunk at the column's branch point,
ahead of its padding chain, so that each group's own chain carries the
padding and a group can come as early as its feeder and tree allow. The
farthest column has no padding; its group tap branches from the trunk one
stage earlier, beside the trunk buffer that it bypasses, and its feeders
take the channel nearest that buffer. The chains are tuned on the
placement's estimate after the tree. Tuned once more on a global route of
the tree stage's own, they did not settle: from one round to the next the
router's detours moved single groups by up to 238 ps (run
``p10_top_hold``), so that tuning was left out. Hold is repaired in the
routing stage, on its global routes, and not on the tree stage's estimate.

The copy inputs' budgets count from the mean clock arrival over all
registers, and their hold check takes the early arrival of that mean
against the late arrival of the capturing register. With 5% derates a
register at the mean is then about a tenth of the insertion delay, some
35 ps at FF, short of hold before its hold time and the uncertainty, so
that each copy-input bit needed two delay cells (run ``r5_release``). The
input-side strip registers are clocked 45 ps before the slice's port
registers at SS; since they are two fifths of the registers, the mean
moves with them, and they stand about 25 ps before the mean. The hop from
them into the slice had 57 to 77 ps of hold at FF, which pays for it.

The advance makes the input-side strips the earliest sinks of the die, and
the skew over both levels is taken from them to the slices' latest
registers. After routing, the top's port ECO therefore moves every top
register later that would start that skew within 3 ps of the 100 ps: the
driver of its leaf takes RVT in place of SLVT, which keeps the cell's site
and wires and adds about 15 ps at SS and 5 ps at FF; a register on any
other net, or still early after its leaf's swap, gets a buffer of its own. The data pins of the registers so moved
keep their hold margin with delay cells where they need them. The same ECO
gives a clock repeater to any top register whose clock pin slews by more
than 56 ps at SS, since the hold ECO's clock pass leaves registers that
reach a port within three gates (``flow/aps_top/eco_port_clock.tcl``).
The swapped leaf drivers are the only clock buffers of the top that are not
SLVT.

``axi_clk`` comes from a clock gate on ``core_clk`` that passes every other
pulse. The gate's chain is tuned so that the ``axi_clk`` registers, one gate
and a small tree after it, come at the mean of the ``core_clk`` window, so
that the crossings between the two clocks see the window's skew and no
more. The gate itself is no register and counts in no window.

While both resets are asserted the gate passes every ``core_clk`` pulse, so
that the AXI side's reset synchronizers and synchronous resets act during
power-on. These pulses need no constraint of their own, because the AXI
registers are then held in reset and load only constants, and the power-on
synchronizer on ``axi_clk`` keeps them there until two divided edges after
the divider starts again.

Inside each slice one tree serves all registers and the SRAM clock pins.
A root buffer beside the clock pin drives a trunk to the middle of the
registers. There a centre buffer drives 16 tap buffers, one for each region
of equal register count, and a gate buffer drives the clock gates. The tree
builder makes the levels below each tap and each gate, and each tap is then
sized so that its region is clocked with the latest one. The SRAM clock pins
are taken off the tree builder's macro tree and hang on the register tree
through buffers of their own, about 20 ps ahead of the registers.

Every clock net routes on M6 and M7. Trunk, feeder and chain nets keep twice the default spacing on M6 and M7
and the default width everywhere, because the deck's width table takes no
double width (M4.W.3) and the extraction rules hold only the default width.
The tree builder adds no rule of its own.

Stage delay
~~~~~~~~~~~

A chain of BUFx16f buffers, each driving the next over default-width wire,
measured in the tree stage's estimate (OpenROAD, platform layer RC):

==========  ===========  ============  ===========  ============
stage (um)  M6 at SS     M6 at SS      M7 at SS     M6 at FF
            (ps)         (ps/um)       (ps/um)      (ps/um)
==========  ===========  ============  ===========  ============
100         43.5         0.435         0.411        0.300
140         57.4         0.410         0.382        0.294
180         73.8         0.410         0.379        0.304
240         103.0        0.429         0.394        0.330
==========  ===========  ============  ===========  ============

BUFx12f and BUFx24 gave the same delay per um within 10%, so the wire's RC,
not the buffer, sets it. Stages of 140 to 180 um give the least delay. In
the trunk the stage takes about 72 ps at 159 um, more than alone, because
each stage also drives the branches to the taps.

Budget
~~~~~~

The farthest slice pin (column 3) lies 815 um of Manhattan distance from the
pin. At 0.41 ps/um that is at least 335 ps at SS before derate, and the tree
stage's estimate gives 396 ps (415 ps with the derate), root and tap
buffers included.

=================================================  =========================
part (SS, late derate)                             ps
=================================================  =========================
port to every slice clock pin (estimate)           415
slice pin to its registers and SRAM clock pins     251 (tree stage, p8_slice_tree)
total                                              666 against 595
=================================================  =========================

The slice's own tree came down from 316 to 251 ps with its upper levels
built as a balanced tree of large buffers. Insertion still missed 595 ps by
about 70 ps at the tree stage. Routed and extracted it meets: on the release
layout (run ``r5_release``) ``make flat-clock`` reads 523.9 ps at SS and
400.2 ps at FF from the port to the latest ``core_clk`` sink, and the
slice's own tree takes 237.8 ps at SS from its pin to its latest sink
(``make clock-report-slice``). The tree stage's estimate draws every clock
wire as default-width M6 and M7 with the platform's layer RC, which reads
slower than the extraction. The skew budget is met inside the window:

===========================================  ========
skew budget over all core_clk sinks          ps
===========================================  ========
slice's latest sink after its mean latency   35
input-side strip registers ahead of it       45
slice pins and groups across columns         10
margin                                       10
total (limit)                                100
===========================================  ========

The input-side strip registers are the earliest sinks by design (see
Distribution), so the budget holds little margin.

Measured over all ``core_clk`` sinks of both levels (``make flat-clock``,
run ``r7_top_hold``), skew is 99.1 ps at SS and 72.4 ps at FF, insertion
544.4 and 410.1 ps, and ``axi_clk`` insertion 473.8 ps at SS and 363.7 ps
at FF (run ``r5_release``, before the input-side advance: skew 67.7 and
58.0 ps).

Port budgets count from the mean clock arrival at the port registers, so the
insertion is outside them, and the integration notes give that arrival.

Power
-----

Slices route signals and supplies on M1 to M6 with their supply pins on M6
straps. The top routes signals on M1 to M7 and supplies on M8 and M9, reaching
each slice's M6 pins through M7. Static IR drop is at most 2% per rail in
total, because the drops of the two levels add: 1.5% at the top (from bumps on
a 50 um pitch per rail to the slice pins) and 0.5% inside a slice. Macro power
for the analysis is 2.5 mW per 256x128, 1.0 mW per 256x32 and 0.5 mW per
register file.

The top's grid is sized for its 1.5% (10.5 mV at 0.7 V) with the slices'
current, which dominates. A slice draws 76.1 mW (108.8 mA) over 187.92 x
138.24 um, which is 4.2 uA/um2 (2.9 W/mm2), and the top's own logic adds
17.4 mW over the whole die. Sheet resistances are 0.40 ohm/sq on M7 and about
0.4 ohm/sq on M8 and M9, so the upper layers are no thicker than the lower
ones and the drop is set by how much of each layer the straps cover.

=====  ========  ========  ============  ===========================
layer  width     pitch     direction     role
=====  ========  ========  ============  ===========================
M9     1.8 um    8.0 um    vertical      bump landing, carries no signal
M8     1.8 um    8.0 um    horizontal    spreading, carries no signal
M7     0.544 um  10.8 um   vertical      over the slices, into their M6 pins
M6     0.288 um  5.4 um    horizontal    strips, spine and west logic
M5     0.12 um   5.4 um    vertical      strips, spine and west logic
=====  ========  ========  ============  ===========================

Pitch is per rail, and each pitch holds one VDD and one VSS strap. The M8
and M9 straps stay under the deck's 2 um maximum width, so the grid was made
denser rather than wider. M7 is left as it was, so its straps take 10% of the
M7 tracks over a slice. Global routing takes no wire over a slice in this
flow, so the top's signals and clock feeders cross the slice rows in the
channels.

The expected drop per layer over a slice, per rail, is derived as follows
(sheet resistance 0.4 ohm/sq on M8 and M9):

- M9 and M8 spread each bump's current (about 10.5 mA per bump over a slice,
  one bump per 50 x 50 um per rail) across a mesh whose sheet resistance is
  0.4 ohm/sq times pitch over width, 1.8 ohm/sq per direction. For a 16 um
  bump in a 50 um cell this gives about 2.4 mV (0.34%). At the former
  1.6 um on 25 um (6.25 ohm/sq) it was about 8.3 mV (1.2%).
- M8 between M9 crossings carries an 8 um band of load over 8 um spans,
  under 0.1 mV. At 25 um spans it was 2.0 mV (0.29%).
- M7 carries a 10.8 um band (45 uA per um of strap at 0.74 ohm/um) between
  M8 straps 8 um apart, 0.3 mV. With M8 every 25 um it was 2.6 mV (0.37%).
- The vias into the slices' M6 pins carry about 0.25 mA each, a few tenths of
  a millivolt.

The estimate for the new grid is about 3.5 mV (0.5%) at a slice, against about
14 mV (2.0%) for the former grid, which sign-off measured at 2.80% on VDD and
3.34% on VSS (run ``p7_top_decap``). OpenROAD's own analysis of the new grid
on the placed top reads 1.62% on VDD and 1.92% on VSS at the slices, against
3.59% and 4.55% for the former grid (run ``p8_top_grid``). That analysis draws
a hard block's current through the standard-cell rails nearest to it, which
sign-off does not, so its figures are high at the slices and far too high in
the strips. Sign-off on the rebuilt top decides. The bump sites follow the M9
straps, so ``make bump-sources`` must be run again on every new floorplan.

Scan
----

Every flop is an ``SDFH`` scan flop, swapped in after the floorplan, and chains
are stitched by location after global placement. A slice has eight chains of
977 or 978 flops between its north-edge scan pins (run ``r5_release``). Top chains 0 to 7 pass
through chain ``k`` of every slice in order; chain 8 holds the top's
``core_clk`` flops and chain 9 its ``axi_clk`` flops, so no chain mixes the
two clocks. Chain 8 visits the top's clock groups one after another, each
in its stitched order, since a strip's input-side and output-side
registers are clocked apart and lie side by side. Clock gates are ``ICGx1`` cells behind ``aps_icg`` with their test
enable on ``scan_en``.
