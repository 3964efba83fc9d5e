Protocol models
===============

Two Murphi models were checked before the APS engine was written. The first
covers the linear protection protocol between the two ends of one group, the
second the engine's group state pipeline cycle by cycle. ``make model`` builds
both with rumur, compiles the verifiers and runs them. It runs outside CI and
fails when a property fails, because each verifier exits non-zero on an error.

Linear APS between two ends
---------------------------

The protocol model holds two ends of one group and a channel in each
direction. The channel is a one-place register that keeps only the newest
message, so a send overwrites a message that has not been received. This is
what the slice does while ``aps_ready`` is low, and it also covers in-order
delivery, because the receiver may take every message before the next one is
sent.

Each end keeps its defects, the hold-off and WTR flags, DNR, the command in
force, the last far-end request and signal, and its transmitted request,
requested signal and selector. Every event is followed by one engine visit,
which applies the request rules of Araucaria-APS interface, section Linear
protection, and sends a message when
the transmitted request or requested signal changes. The events are these:

- SF on working, SF on protect and SD on working appear or clear;
- the commands LO, FS, MS, EXER and CLEAR;
- hold-off and WTR expire, as free events while their timer runs;
- an end receives the message waiting in its channel.

The configuration (bidirectional or not, revertive or not) is chosen at the
start state. The checks are these:

- a received message is one that the sender's configuration and rules can
  produce (no RR in a unidirectional group, WTR only when revertive, DNR only
  when not, and a requested signal that matches the request);
- a second visit without a new input changes nothing, which the periodic visits
  of the engine rely on;
- LO or SF-P in force selects working at its own end;
- when both channels are empty and no timer runs, bidirectional selectors agree,
  and both select working if LO or SF-P is in force at either end;
- in that quiet state and without LO, FS, MS or a defect in force at either end,
  an end selects protect only under DNR;
- no deadlock, and a quiet state can be reached from every state (a rumur
  liveness property), so no exchange of messages goes on without new events.

The model leaves out the protocol failure check (B and D bits and the 50 ms
signal comparison), SD on protect (which only sets a status bit), the bridge
and the 1:1 or 1+1 choice, and the length of the timers. To stay under five
minutes, only SF on working passes through hold-off, and SF on protect and SD
on working are taken at once. The engine has one hold-off timer for all four
defects, so the model keeps the timer behaviour and drops only its sharing.
Unidirectional ends keep no far-end state, because they do not select on it.

Group state pipeline
--------------------

The pipeline model holds the 64-row register file, the far-end message
register, the round robin, the compute and write stages, the register of the
row written on the previous edge, and the per-group tick and command flags.
Three groups are modelled, and the round robin visits only these, so a group
can meet itself again one or two cycles later only through a far-end message.
Each rule firing is one clock edge with a free choice of a far-end message
(any group or none), a tick and a command write (any group or none). A reset
can fire at any time, and the register file starts unknown.

A row holds an update count and the issue number of its last writer, both
modulo four. The compute stage takes the row from the write stage when the
group was in compute at its issue, from the row written on the previous edge
when it was in write, and from the register file otherwise. A read and a write
of one row on one edge return the old row. The checks are these:

- every compute reads a known row whose count and tag are those of the
  previous issue of its group, so no update is lost, applied twice or applied
  out of order;
- a row with no update in flight holds every update issued since reset;
- at the first issue after reset every one of the 64 rows is zero;
- a tick that arrives in the cycle that issues a group is not lost;
- a command written in the cycle that the engine takes its group stays
  pending, and no command is taken twice.

Ticks are allowed only when every pending tick flag is being taken on that
edge. This stands for ticks that come further apart than one round of visits
(Araucaria-APS plan, section APS engine). The model leaves out the group state itself, the message
selection and the configuration.

Results
-------

Both verifiers ran with four threads on a shared machine, so the times vary by
about a tenth between runs.

=============  ==========  ============  ========  ===========
model          states      rules fired   time      result
=============  ==========  ============  ========  ===========
aps_protocol   1,059,543   19,975,632    116 s     no error
aps_pipeline   1,341,112   29,885,604    40 s      no error
=============  ==========  ============  ========  ===========

A first protocol model with all three defects under hold-off reached 4.9
million states and took about 10 minutes with the liveness check, so it was cut
down as described above.

Counterexamples
---------------

The first two were found while the protocol model was written. The others come
from variants that were broken on purpose to see each model fail; those
variants are not kept. Each case has a directed test in the unit testbench of
the engine or of the slice registers.

.. list-table::
   :header-rows: 1

   * - model
     - case
     - rule or check
     - unit test
   * - protocol
     - An end in DNR, whose DNR message is still in flight, receives EXER with
       signal 0 from the other end. It answers RR and moves to working while
       its DNR stays set.
     - A far-end EXER does not override a local DNR, and a far-end DNR is
       taken over in bidirectional non-revertive groups.
     - far EXER(0) does not beat DNR
   * - protocol
     - Both ends run EXER. One end's DNR message was overwritten by its EXER
       with signal 1, so the other end stays on working for as long as EXER
       is in force.
     - A far-end EXER with signal 1 counts as a far-end DNR, and EXER selects
       as the state below it (protect under DNR, working otherwise).
     - far EXER(1) is taken over as DNR
   * - protocol, broken
     - A received RR ranked by its code 2. After FS is cleared each end
       answers the other's RR with RR, and the two stay on different
       selectors.
     - A received RR ranks as NR.
     - far RR ranks as NR after CLEAR
   * - pipeline, broken
     - Without the bypass from the write stage, group 0 is issued, then group
       1, then group 0 again on consecutive cycles (through far-end messages).
       The second visit of group 0 reads its row on the edge that writes the
       first, and the first update is lost.
     - Bypass at distance two.
     - distance two keeps the command
   * - pipeline, broken
     - Without the bypass from the compute stage, the round robin visits group
       0 and a far-end message for group 0 is issued on the next cycle. The
       second visit reads the old row.
     - Bypass at distance one.
     - round robin and far-end message back to back
   * - pipeline, broken
     - With the clear of a visit winning over the set of a tick, a tick in the
       cycle that issues group 0 is lost.
     - A tick sets its flag over the clear of the same edge.
     - taken on the 100th tick
   * - pipeline, broken
     - With a sweep that stops one row early, row 63 is still unknown at the
       first issue.
     - The sweep writes all 64 rows before the first issue.
     - every row is zero when the sweep ends
   * - pipeline, broken
     - With ``cmd_taken`` winning over a write of ``GROUP_CMD`` in the same
       cycle, the new command is lost.
     - A write in the cycle of ``cmd_taken`` stays pending.
     - write in the cycle of cmd_taken stays pending

Decisions
---------

These points were settled while writing the models and the engine, and they
belong in Araucaria-APS interface, sections Linear protection and APS message
port.

- A received RR only acknowledges, so it ranks as NR. Unused request codes
  also rank as NR.
- A far-end EXER wins only over a local NR. A far-end DNR, or a far-end EXER
  with requested signal 1, makes a bidirectional non-revertive group take DNR
  itself.
- EXER selects protect under DNR and working otherwise, at either end.
- WTR and DNR end when a request above WTR wins, local or far. CLEAR stops WTR
  but not DNR.
- Only SF and SD on working lead to WTR or DNR when they clear. A cleared FS or
  MS gives NR and working in revertive and non-revertive groups alike.
- A command is taken into force only when it ranks above the command already
  in force (LO, FS, MS, EXER in falling order). A lower one, and codes 0, 6 and
  7, are taken and dropped. CLEAR is always taken.
- SD on protect is reported but raises no request.
- Each group has one hold-off timer. It starts when a defect is present that is
  not in force, runs to its end, and then takes every defect present at that
  moment.
- RR carries requested signal 1 when the far end's requested signal is 1, and
  0 otherwise.
- The 50 ms signal comparison counts from reset, whether or not a far-end
  message has been seen, and restarts whenever the signals agree. A message
  agrees when its B and D bits match and, in a bidirectional group, its
  requested signal matches the one that the group transmits after that message.
- The SF and SD flags in the status and in messages are the defects in force
  after hold-off.
- An enabled group sends a message on its first visit after reset or after it
  is enabled. A disabled group is cleared on each visit, sends nothing and
  drops a pending message.
- Hold-off running is not a message field, so its changes send no message.
- The message count field is the number of messages taken before it, modulo
  256.
- The next group to send is chosen one cycle ahead, so a group that became
  pending in the last cycle waits for the following choice.
- A tick flag holds one tick, which is enough because ticks come at least 64
  cycles apart and every group is visited within 32.
