Araucaria-APS interface
=======================

This note gives what is seen at the ports and registers of ``aps_top`` and
``aps_slice``. It is written so that the testbench and the reference model can
be built from it alone. Internal structure is in the plan.

All times are in cycles of ``core_clk`` (941 ps) unless a unit is given. A
"pair" is what one copy port carries in one valid cycle: two consecutive 66b
blocks of one path and the slot tag of that path.

Clocks and resets
-----------------

``core_clk`` clocks everything except the AXI4-Lite slave, which runs on
``axi_clk`` at half the rate. ``axi_clk`` is made inside the top by a clock
gate that passes every other ``core_clk`` pulse, so it is high for half a
``core_clk`` period, and in test mode it passes every pulse. There are no
asynchronous clocks. ``axi_phase`` is high in the ``core_clk`` cycle that ends
on a rising ``axi_clk`` edge, so an AXI master clocked from ``core_clk`` can
sample and drive the AXI4-Lite ports on those cycles only.

``rst_core_n`` and ``rst_axi_n`` are active low and may be asserted at any
time, independently. Each is synchronized in its own domain on both edges. The
core reset then passes one register per slice column on its way to the port
retiming registers, and one more on its way into each slice. The table counts
the clock edges from a change of the port to the change of the reset that
each part sees, and in its last three rows to the change at the output ports.
A port change close to an edge can take one edge more. The
divider and ``axi_phase`` are reset only while both resets are asserted
(power-on). ``axi_clk`` then passes every ``core_clk`` pulse, so that the
AXI4-Lite slave is reset with the rest.

.. list-table:: Reset latency in edges of the domain's clock
   :header-rows: 1

   * - part
     - assertion
     - release
   * - AXI4-Lite slave and the AXI half of the bridge (``rst_axi_n``)
     - 2
     - 4
   * - core half of the bridge, top registers, timebase and alarms
     - 2
     - 4
   * - port retiming registers of each slice
     - 3
     - 5
   * - slice (its ``rst_n`` port)
     - 4
     - 6
   * - AXI4-Lite handshakes low, then the first access accepted
     - 3
     - 6
   * - ``alarm_status`` and ``alarm_irq`` low, then ``alarm_status`` bit 2
       of each present slice high (not yet aligned)
     - 3
     - 10
   * - ``sel*_valid`` and ``aps*_valid`` low
     - 4
     -

.. list-table:: Reset of one domain alone
   :header-rows: 1

   * - event
     - what is seen
   * - ``rst_core_n`` low, ``rst_axi_n`` high
     - ``sel*_valid``, ``aps*_valid`` and ``alarm_*`` go low, and copy input is
       discarded. AXI4-Lite stays live. Every access reaching the register
       bridge while the core domain is in reset, or while any slice has not
       finished its clearing sweep, is answered with SLVERR (reads return
       0x00000000). An access already in the core half when the core reset
       asserts is answered with SLVERR. ``axi_phase`` keeps toggling.
   * - ``rst_core_n`` released
     - Each slice clears its register files (64 cycles after its own reset
       ends) and then raises its ready flag. Registers hold their reset values.
       Until every slice is ready, accesses get SLVERR. The first access after
       that completes normally.
   * - ``rst_axi_n`` low, ``rst_core_n`` high
     - The AXI4-Lite ports drop every handshake (``axi_awready``,
       ``axi_wready``, ``axi_arready``, ``axi_bvalid``, ``axi_rvalid`` low).
       Slices keep selecting and switching on their last configuration; timers
       keep running. A completion of an access made before the reset is
       dropped when it returns, by its request tag.
   * - ``rst_axi_n`` released
     - The slave accepts a new access in the first ``axi_clk`` cycle after its
       reset ends. The request tag is not reset by an AXI reset alone, so the
       new access never matches an older completion.
   * - both low (power-on)
     - Everything is reset, divider and ``axi_phase`` included. The AXI4-Lite
       ports drop every handshake as with ``rst_axi_n`` low, and keep them
       low until the slave's own reset has ended. ``axi_phase`` stays low.

Top ports
---------

``i`` is the slice number, 0 to 7. Budgets count from the mean clock arrival at
the port registers.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``core_clk``
     - in
     - 1
     -
     - 1.0625 GHz clock
   * - ``rst_core_n``, ``rst_axi_n``
     - in
     - 1
     -
     - resets, active low, asynchronous assertion
   * - ``wk<i>_valid``, ``wk<i>_data``, ``wk<i>_slot``
     - in
     - 1, 132, 5
     - ``core_clk``
     - working copy of slice ``i``; input 490 ps
   * - ``pt<i>_valid``, ``pt<i>_data``, ``pt<i>_slot``
     - in
     - 1, 132, 5
     - ``core_clk``
     - protect copy of slice ``i``; input 490 ps
   * - ``sel<i>_valid``, ``sel<i>_data``, ``sel<i>_slot``
     - out
     - 1, 132, 5
     - ``core_clk``
     - selected stream; output 420 ps
   * - ``aps<i>_valid``, ``aps<i>_data``
     - out
     - 1, 48
     - ``core_clk``
     - outgoing APS messages; output 375 ps
   * - ``aps<i>_ready``
     - in
     - 1
     - ``core_clk``
     - receiver ready; input 490 ps
   * - ``alarm_irq``
     - out
     - 1
     - ``core_clk``
     - OR of unmasked sticky alarm bits; output 330 ps
   * - ``alarm_status``
     - out
     - 32
     - ``core_clk``
     - live alarm summary, four bits per slice; output 330 ps
   * - ``axi_phase``
     - out
     - 1
     - ``core_clk``
     - ``axi_clk`` phase; output 420 ps
   * - ``axi_aw*``, ``axi_w*``, ``axi_b*``, ``axi_ar*``, ``axi_r*``
     - both
     - AXI4-Lite
     - ``axi_clk``
     - register port; 750 ps each way
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - 
     - scan controls, 0 in functional mode. With ``test_mode`` high,
       ``axi_clk`` is ``core_clk``, the reset synchronizers and the column
       reset registers are bypassed so a reset acts at the next edge (at a
       slice one edge later), and ``axi_phase`` is undefined
   * - ``scan_in``, ``scan_out``
     - in, out
     - 10, 10
     - ``core_clk``
     - scan chains (shift at 100 MHz)

AXI4-Lite signals are ``axi_awvalid``, ``axi_awready``, ``axi_awaddr[15:0]``,
``axi_wvalid``, ``axi_wready``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``,
``axi_bvalid``, ``axi_bready``, ``axi_bresp[1:0]``, ``axi_arvalid``,
``axi_arready``, ``axi_araddr[15:0]``, ``axi_rvalid``, ``axi_rready``,
``axi_rdata[31:0]`` and ``axi_rresp[1:0]``. There are no PROT signals.

The top has ports for eight slices at every ``NUM_SLICES`` (6 in this
release). Ports of absent slices are not read, and all their outputs are held
low, through resets too. Their register windows answer SLVERR.

Scan chains 0 to 7 run through chain ``k`` of slice 0, then slice 1, and so on.
Chain 8 holds the top's ``core_clk`` registers and chain 9 its ``axi_clk``
registers. In RTL the scan outputs are tied low; the flow stitches them.

Slice ports
-----------

A slice has the same copy, selected and APS ports as the top, without the
number, and these besides. Every slice port is registered inside the slice.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low
   * - ``cfg_req``, ``cfg_we``
     - in
     - 1, 1
     - one-cycle request strobe and write flag
   * - ``cfg_addr``
     - in
     - 10
     - word address in the slice's 4 KB window (byte address bits 11:2)
   * - ``cfg_wdata``
     - in
     - 32
     - write data
   * - ``cfg_ack``, ``cfg_err``
     - out
     - 1, 1
     - one-cycle completion strobe and error flag
   * - ``cfg_rdata``
     - out
     - 32
     - read data, valid with ``cfg_ack``
   * - ``cfg_ready``
     - out
     - 1
     - high once the clearing sweep after reset has ended
   * - ``alm_status``
     - out
     - 4
     - alarm summary (below)
   * - ``tick_ms``, ``tick_s``
     - in
     - 1, 1
     - one-cycle timer ticks from the top
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 8, 8
     - scan

Every ``cfg_req`` gets exactly one ``cfg_ack`` three cycles after it, when
``cfg_ready`` is high. The bridge sends at most one request at a time and never
sends one while ``cfg_ready`` is low. ``cfg_err`` is set for an address that
maps to no register. ``alm_status`` bits are:

=====  ==================================================================
bit    meaning
=====  ==================================================================
0      an enabled group has signal fail on either copy, as detected
       (before hold-off)
1      an enabled group has signal degrade on either copy, as detected
       (before hold-off)
2      the slice is not aligned on both copies, or a group has an
       alignment defect
3      an enabled group has a protocol failure
=====  ==================================================================

Copy and selected ports
-----------------------

``*_data[65:0]`` is the first block of the pair and ``*_data[131:66]`` the
second. In each block bits 1:0 are the sync header, read as a binary number
(2'b01 data, 2'b10 control), and bits 65:2 the payload, whose bit 2 is
payload bit 0. ``*_slot`` is the calendar slot (0 to 19) of the path that both
blocks belong to. The two blocks of a cycle are consecutive blocks of one path,
and a path's OAM block is always the first of its pair. Slot tags 20 to 31 are
not used; such a pair is written to the buffer but never matches a configured
slot. In the aligned state such a pair, and a pair whose slot is disabled or
mapped to a disabled group or to a group above 19, is taken from the working
copy.

The working and protect ports carry the same sequence of pairs, each with its
own delay (up to 200 ns apart) and its own idle cycles. The selected port
carries that sequence once, every pair taken from the copy that its group
selects, with no pair lost, repeated or reordered while the slice stays
aligned. There is no backpressure. At zero skew the later copy's pair leaves
the top at most 12 cycles after it entered (cycle of ``wk<i>_valid`` to cycle
of ``sel<i>_valid``).
This holds while the output has not waited. After it has waited for a silent
copy, the latency is higher by that wait until idle input cycles let the
output catch up. With a pair in every input cycle it stays higher (for example
265 to 304 cycles with ``SILENCE_LIMIT`` 255).

OAM blocks
----------

An OAM block is a control block (sync header 2'b10) with payload byte 0 equal
to 0x4B and payload bits 35:32 equal to 0xC. Other control and data blocks are
passed on and only counted in BIP-8.

.. list-table:: OAM block payload fields
   :header-rows: 1

   * - bits
     - BAS block (kind 1)
     - APS block (kind 2)
   * - 7:0
     - 0x4B
     - 0x4B
   * - 11:8
     - kind = 1
     - kind = 2
   * - 15:12
     - 0
     - 0
   * - 23:16
     - sequence number
     - sequence number
   * - 31:24
     - BIP-8
     - request/state (31:28), A B D R (27:24)
   * - 35:32
     - 0xC
     - 0xC
   * - 43:36
     - path ID
     - requested signal
   * - 51:44
     - 0
     - bridged signal
   * - 63:52
     - 0
     - 0

An OAM block of another kind is counted in BIP-8 and otherwise ignored. The
sequence number of BAS blocks counts up by one per BAS block of each path, and
is what the slice matches between copies.

BIP-8 of a BAS block is the XOR of all eight payload bytes of every block of
its slot after the previous BAS block of that slot, up to the block before it.
Sync headers are not included. BIP-8 is checked only while the slot has block
lock; the first BAS block after lock is gained arms the check and is not
compared. The BIP error count of a BAS block
is the number of bits in which the received and the computed BIP-8 differ.

Monitoring and defects
----------------------

The slice monitors each copy and each slot separately, and reports defects per
group, where a group is the set of enabled slots that the slot table maps to
it. A group's signal fail (SF) on a copy is set while any of its slots has one
of these on that copy, or while that copy is silent:

- loss of block lock: lock is gained after 64 consecutive valid sync headers
  (2'b01 or 2'b10) of the slot, and lost when 16 of a window of 64 headers are
  invalid. The windows are consecutive and counted from lock, as in IEEE 802.3
  clause 49, not sliding;
- loss of OAM: no BAS block of the slot for ``OAM_TIMEOUT`` cycles (the cycles
  since its last BAS block are compared with the value in force, so a write
  acts at once), or a BAS or APS block in the second block of a pair (which is
  also counted, and holds until the next BAS block in the first block);
- path ID mismatch: the last BAS block's path ID differs from the slot's
  expected path ID;
- copy silent: no valid cycle on that copy for ``SILENCE_LIMIT`` cycles. A copy
  counts as silent from reset until its first valid cycle.

A slot is in loss of OAM from reset until its first BAS block. A slot's change
of state reaches its group within 48 cycles; a silent copy raises SF on all its
groups within two cycles. A threshold of 0 raises SD at the end of every
window.

Signal degrade (SD) on a copy is the group's BIP error count over a window of
``SD_WINDOW`` ms ticks reaching ``SD_THRESHOLD``. It is decided at the end of
each window, against the threshold in force then, reaches the group's SD
within 24 cycles, and holds until the next.
Windows run continuously from reset. A write to ``SD_WINDOW`` does not restart
the tick count: the current window ends at the first tick that brings its
count to the new length or beyond. A BIP error in the
cycle that ends a window counts toward the next one.

Alignment
---------

The slice aligns the two copies by BAS blocks. Two matches of BAS blocks with
the same slot and sequence number, from different slots, that give the same
pair offset between the copies put the slice in the aligned state. Every slot
of the calendar (0 to 19) serves, whether or not the slot table enables it, so
a slice aligns before it is configured. In it,
the output follows the later copy, and each pair is taken from its group's
selected copy. A group whose own BAS blocks give another offset has an
alignment defect until one of its matches agrees again.
Matching needs the BAS blocks of each slot on a copy to be more cycles apart
than the skew between the copies, because the match table keeps one BAS block
per slot. For 200 ns of skew that is at least 213 cycles.

If one copy is silent for ``SILENCE_LIMIT`` cycles, the slice leaves the
aligned state and forwards the other copy alone, for every group, without
loss. If a copy's backlog exceeds 448 pairs, the other copy is silent or later
than the buffer allows, and the slice forwards the copy with the backlog alone
from its head, again without loss. A slice that starts with one copy forwards
it alone.

The slice re-aligns after two new agreeing matches, without loss or repeat.
The copy forwarded alone goes on for four more pairs while the other copy's
reader is loaded, and the aligned state starts at the pair after them, so the
output pauses only when the other copy is the later one, until it reaches that
pair. Re-alignment waits while that pair is older than the other copy's first
pair since it last went silent, and while either backlog would then exceed 440
pairs. With a pair in every input cycle a backlog does not shrink, so the slice
can stay on one copy until idle input cycles let it drain.

If the two copies present different slot tags at the same place, the working
pair is forwarded, and the slice forwards the working copy alone until it
re-aligns after two new agreeing matches.

A copy that loses or gains whole calendar rounds keeps its slot tags in step,
and from then on no match agrees with the offset in force. The slice takes
this as a calendar slip when matches from slots of two groups or more agree
on one new offset, no match in between agrees with the offset in force, and
one of those slots then matches again on the new offset. A disabled slot
counts as a group of its own, and once matches of two groups agree, matches
on a third offset leave them standing. A slip is therefore found one BAS period
after the first match that follows the loss. While other slots' matches still agree
with the offset in force, a new offset is the alignment defect of the groups
that show it, however many they are, and the slice stays aligned. After a
slip the slice forwards alone the copy that kept its pairs, which is protect
when the new offset is lower, and re-aligns after two new agreeing matches.
Groups on the surviving copy lose and repeat nothing. Groups on the other copy
miss the pairs that its line lost, as it carried them, and once the slip is
found have as many pairs forwarded again from the surviving copy. For a copy
that gained pairs the same holds with the two reversed. Until the slip
is found, a switch of a group between the copies is not hitless, and every
group shows its alignment defect.

``ALIGN_ERRORS`` counts every exit from the aligned state. When the copy that is
forwarded alone goes silent and the other copy is present, the slice forwards
the other copy alone from its newest pair; pairs can be lost there, because no
offset is known.

.. list-table:: Alignment modes (``STATUS.mode``)
   :header-rows: 1

   * - value
     - mode
   * - 0
     - no copy present, nothing forwarded. Pairs still buffered when the last
       copy goes silent are dropped.
   * - 1
     - working alone
   * - 2
     - protect alone
   * - 3
     - aligned on both copies

Linear protection
-----------------

Each group runs linear protection in the manner of ITU-T G.8031 and G.8331:
1+1 or 1:1, unidirectional or bidirectional, revertive or not. APS messages
from the far end are the APS blocks on the protect copy. Local requests in
falling priority are:

=====  ==========  ==============================================
code   request     source
=====  ==========  ==============================================
15     LO          lockout of protection, by command
14     SF-P        signal fail on protect, after hold-off
13     FS          forced switch, by command
11     SF          signal fail on working, after hold-off
9      SD          signal degrade on working, after hold-off
7      MS          manual switch to protect, by command
5      WTR         wait-to-restore running
4      EXER        exercise, by command
2      RR          reverse request (sent only)
1      DNR         do not revert
0      NR          no request
=====  ==========  ==============================================

The rules are these.

- Hold-off (0 to 10 s in 100 ms steps) starts when SF or SD appears on either
  copy. When it expires, the defect is taken if still present. A defect clears
  at once. With hold-off 0 it is taken at once.
- The local request is the highest of the active ones. In bidirectional
  groups it is compared with the far end's last request: the higher one wins,
  and an equal one goes to the local end, except that the local SF-P and LO,
  and the far end's, always hold the selector on working.
- The winning request sets the selector: LO and SF-P select working; FS, SF,
  SD and MS select protect; WTR and DNR keep protect; EXER and NR keep the
  requested signal of the current state, which is working after NR.
- When a winning SF or SD on working clears, a revertive group starts
  wait-to-restore (5 to 12 min in 1 min steps, counted on ``tick_s``) and a
  non-revertive one goes to DNR. WTR expiry gives NR and the selector returns
  to working. A higher request stops WTR.
- The transmitted request is the local winner, or RR with the far end's
  requested signal when the far end wins in a bidirectional group.
  Unidirectional groups ignore the far end for selection.
- A 1:1 group bridges as it selects. A 1+1 group bridges permanently (bridged
  signal 1).
- A protocol failure is raised when the far end's B or D bit differs from the
  group's setting, or, in a bidirectional group, when the far end's requested
  signal differs from the local one for 50 ms ticks in a row. It clears with
  the first message that agrees.

These details were settled while the protocol was model-checked.

- A received RR ranks as NR, and so do unused request codes. A far-end EXER
  beats only a local NR. A far-end DNR, or a far-end EXER with signal 1, makes
  a bidirectional non-revertive group take DNR itself.
- EXER selects protect under DNR and working otherwise. A cleared FS or MS
  gives NR and working in revertive and non-revertive groups alike.
- WTR and DNR end when any request above WTR wins, local or far. CLEAR stops
  WTR but not DNR.
- A command is taken into force only if it ranks above the one in force; a
  lower command, and codes 0, 6 and 7, are taken and dropped.
- SD on protect is reported but raises no request. Each group has one hold-off
  timer, which takes every defect present when it expires. The SF and SD flags
  in ``GROUP_STATUS`` and in messages are the defects in force after hold-off.
- A hold-off or WTR value written while its timer runs applies to that timer,
  which ends at the first step (100 ms or 1 min) at or past the new value.
- RR carries requested signal 1 only when the far end's signal is 1.
- The 50 ms signal comparison counts from reset and restarts when the signals
  agree. A message agrees when its B and D bits match and, in a bidirectional
  group, its requested signal matches the one the group sends after it.
- An enabled group sends a message on its first visit after reset or after
  being enabled. A disabled group is cleared on each visit, sends nothing and
  drops a pending message. A change of the hold-off flag alone sends nothing.
- A far-end message for a disabled slot, for a slot mapped to a group above
  19, or arriving during the sweep, is dropped.

Commands are written to ``GROUP_CMD``: 1 LO, 2 FS, 3 MS, 4 EXER, 5 CLEAR (ends
LO, FS, MS and EXER, and stops WTR). A command stays pending until the engine
takes it on its next visit to the group, at most 32 cycles later; a second
command written before that replaces the first. Writing 0 withdraws a pending
command. A command written to a disabled group is dropped at the group's next
visit.

APS message port
----------------

A group has a message to send when its transmitted request, its signals, its
A B D R bits or its selector or status flags change. A message carries the
group's state when it is loaded into the engine's output register, and each
group keeps only its newest message until it is sent, whatever ``aps_ready``
does, so a state that lasts only a cycle or two may go unsent. Pending groups
are sent in round-robin order from the group after the last one sent. The
messages already in the port path when ``aps_ready`` falls (at most five at
the top port: the engine's output register and the two-entry skid buffers of
the slice and the top) are sent as they are, before the newer ones. A message
is taken when ``aps_valid`` and ``aps_ready`` are both high at a clock edge,
exactly once, whatever ``aps_ready`` does. ``aps_valid`` and ``aps_data`` stay
stable until taken.

=======  ===================================================================
bits     field
=======  ===================================================================
47:40    group (0 to 19)
39       WTR running
38       protocol failure
37       SD on protect
36       SD on working
35       SF on protect
34       SF on working
33       bridge on protect
32       selector on protect
31:28    request/state
27:24    A B D R
23:16    requested signal (0 null, 1 normal traffic)
15:8     bridged signal
7:0      messages of the slice taken before this one since its last reset,
         modulo 256
=======  ===================================================================

Registers
---------

The AXI4-Lite address space is 64 KB. Window 0 (0x0000 to 0x0FFF) holds the
top registers, and window ``i + 1`` the registers of slice ``i``. Address bits
1:0 are ignored. An access to
a window without a slice, or to an address with no register, gets SLVERR.
A write with ``axi_wstrb`` other than 0xF gets SLVERR and changes nothing.
Reads of write-only fields return 0. Writes to read-only registers are ignored
and answered OKAY. A write to ``TICK_MS`` or ``TICK_S`` restarts that count.

.. list-table:: Top registers
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - contents
   * - 0x000
     - ID
     - RO
     - 0x41505301
     - identification
   * - 0x004
     - SLICES
     - RO
     - ``NUM_SLICES``
     - number of slices
   * - 0x008
     - TICK_MS
     - RW
     - 1062500
     - 31:0, cycles per ``tick_ms`` (values under 64 read and act as 64)
   * - 0x00C
     - TICK_S
     - RW
     - 1000
     - ``tick_ms`` ticks per ``tick_s`` (1 to 1023; 0 acts as 1)
   * - 0x010
     - ALARM_STICKY
     - RW1C
     - 0
     - bit ``4i + b`` is set while ``alm_status`` bit ``b`` of slice ``i`` is
       high, and held until written with 1
   * - 0x014
     - ALARM_MASK
     - RW
     - 0
     - 31:0, 1 keeps a sticky bit out of ``alarm_irq``
   * - 0x018
     - ALARM_LIVE
     - RO
     -
     - ``alarm_status`` as on the port
   * - 0x01C
     - SCRATCH
     - RW
     - 0
     - free

.. list-table:: Slice registers (offset in the slice window)
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - contents
   * - 0x000
     - SLICE_ID
     - RO
     - 0x534C0001
     - identification
   * - 0x004
     - STATUS
     - RO
     -
     - 1:0 mode, 26:16 pair offset (working index minus protect index,
       two's complement) of the aligned state
   * - 0x008
     - SILENCE_LIMIT
     - RW
     - 64
     - 7:0, cycles (values under 8 act as 8)
   * - 0x00C
     - OAM_TIMEOUT
     - RW
     - 0xFFFF
     - 15:0, cycles without a BAS block of a slot before loss of OAM
   * - 0x010
     - SD_WINDOW
     - RW
     - 10
     - 7:0, ``tick_ms`` ticks per SD window (0 acts as 1)
   * - 0x014
     - SD_THRESHOLD
     - RW
     - 16
     - 15:0, BIP errors in a window that raise SD
   * - 0x018
     - ALIGN_ERRORS
     - RC
     - 0
     - 15:0, exits from the aligned state (saturating)
   * - 0x01C
     - LANE_ERRORS
     - RC
     - 0
     - 15:0 working, 31:16 protect: BAS or APS blocks in the second block
       (each saturating)
   * - 0x100 + 4s
     - SLOT_CFG[s]
     - RW
     - 0
     - s = 0 to 19. 4:0 group, 15:8 expected path ID, 16 slot enabled
   * - 0x200 + 4g
     - GROUP_CFG[g]
     - RW
     - 0
     - g = 0 to 19. 0 enabled, 1 1:1 (else 1+1), 2 bidirectional,
       3 revertive, 4 APS channel (A bit), 11:8 WTR minutes (5 to 12,
       others act as 5), 22:16 hold-off in 100 ms (0 to 100, larger acts
       as 100)
   * - 0x280 + 4g
     - GROUP_CMD[g]
     - RW
     - 0
     - 2:0 pending command (reads 0 once taken)
   * - 0x300 + 4g
     - GROUP_STATUS[g]
     - RO
     -
     - 0 selector on protect, 1 bridge on protect, 2 SF working, 3 SF
       protect, 4 SD working, 5 SD protect, 6 protocol failure, 7 WTR
       running, 8 hold-off running, 9 alignment defect, 15:12 transmitted
       request, 19:16 far-end request as received, 20 far-end message seen,
       23:21 active command

Registers other than ``TICK_MS`` read back the value written, and the clamps
above apply only to what the value does. Writes to read-only and read-clear
registers are ignored without error, and unused bits read 0. RC registers
clear on read. A read returns the value before any increment in the same
cycle, and that increment is kept, so no event is lost.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - AXI write and read
     - done in acceptance order, the write first when both are accepted in the
       same ``axi_clk`` cycle (a read of the written register then returns the
       new value). A write is accepted when both its address and its data have
       been taken.
   * - command written while the engine processes that group
     - the engine uses the command pending when it read the group's inputs; a
       command written in that cycle or later waits for the next visit
   * - counter read while it counts
     - see RC above
   * - ``ALARM_STICKY`` write of 1 while the alarm is still high
     - the bit is set again in the next cycle
   * - access while the core domain is in reset or a slice is sweeping
     - SLVERR, reads return 0
   * - access in the first cycle after a reset ends
     - after an AXI reset, accepted and completed; after a core reset,
       SLVERR until every slice is ready
   * - far-end APS block and the engine's own sweep reach a group in the same
       cycle
     - the far-end message is processed first; both are applied, in that
       order

Scan test
---------

The chains shift at 100 MHz with ``test_mode`` and ``scan_en`` high. The
tester holds ``rst_core_n`` and ``rst_axi_n`` inactive (high) while it
shifts, and the shift mode is timed on that condition.
