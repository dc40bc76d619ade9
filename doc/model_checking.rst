Model checking
==============

Two Murphi models check the parts of the node whose correctness rests on the
order of events rather than on data: the link protocol between two nodes
(``model/murphi/link.m``) and the allocator pipeline from the input buffer to
the output queues (``model/murphi/pipeline.m``). Both are written cycle by
cycle from the RTL of ``input_unit``, ``switch_allocator``, ``output_unit``
and ``config_regs``, and from *Interface of the fat-tree switch node*
(sections Link protocol, Up-port choice, Switching). Rumur explores every
reachable state. ``make model`` runs them outside CI.

Link model
----------

The model holds one direction of one link between two nodes of this design.
End A sends and end B receives and returns credits. Each end has its own core
reset, enable bit and up pin. Every register on the path is modelled, so the
latencies between the ends are those of the RTL.

==================  ============================================================
End                 State
==================  ============================================================
A (sender)          enable bit, ``own_up`` and its delayed copy, registered
                    ``out_up``, allocator free count, ``held`` and ``dropping``
                    of the output channel, crossbar write register, output
                    queue, ``credit_in``, link credit count, ``oq_pop``, output
                    port register
B (receiver)        enable bit, ``own_up`` and its delayed copy, registered
                    ``out_up``, ``violated``, ``error``, port register,
                    ``held``, ``given``, ``occupancy`` and its one-cycle
                    ``left`` correction, ``remaining``, ``cut``, credit flops,
                    credit limit, buffer contents, credits given on the other
                    channel, its cut flag with its index in the port, cycles in
                    which a ready completion lost the write port
Checker             framing of the flits that leave the buffer of B, completion
                    flits still owed since the cut, the cycle after the port's
                    last completion write
==================  ============================================================

Each rule firing is one core cycle. In every cycle the environment chooses,
for each end, to keep its state, write its enable bit to the other value or
apply a core reset, and at B also to write a new credit limit. It chooses
whether A's allocator grants a flit to this output (a head of 1 or 2 flits, or
the next flit of the open packet), whether a flit leaves B's buffer, and what
the other channel does: take A's link for a cycle, take B's write port with a
credit it was given, arrive at B without a credit, or have a packet open when
the link falls (see `Both channels cut`_). Software may write in any cycle,
also in the cycle after a protocol error has cleared the enable bit. A is
either this design or a partner that uses a credit one cycle after it sees it
(the fastest that *Interface of the fat-tree switch node* allows), set by the
constant ``fast_partner``. The choice holds for a whole run, so ``make model``
runs the model once for each partner, the second time as a copy with the
constant changed.

============================  ====================================================
Size                          Value
============================  ====================================================
channels                      1, and the other channel as interference
completion flits owed         1 per cut channel
buffer of B                   2 flits
credit limit                  1 or 2, changed in any cycle
output queue of A             2 entries (3 and 4 in the copy for ECO S6)
packet length                 1 or 2 flits
credit limit, other channel   2
============================  ====================================================

A buffer of two flits is the smallest that holds a whole packet and the head of
the next one, which is where completion and credit return meet. The channels
share A's link, B's write port and the rule that stops credits while a
completion is ready. The model lets the other channel take A's link in any
cycle. Of the other channel at B it keeps only the count of credits given,
which follows the credit rule of the RTL, and a flit of that channel may take
B's write port in any cycle in which the count is above 0. Its buffer is left
out, so its flits leave as they are written. This covers a partner that sends
on every credit as early as it can, and every slower one. A limit of 2 is the
smallest at which the other channel can take the write port in every cycle.

Both channels cut
~~~~~~~~~~~~~~~~~

A link that falls while the modelled channel has a packet open at B can cut a
packet on the other channel as well. The environment chooses this in the first
cycle in which the link is down, at whose end the input unit sets ``cut``, and
chooses whether the other channel is channel 0 or channel 1 of the port. The
other channel's packets are not framed, so it then owes one completion flit,
which is all that a packet of 2 flits can owe. Its buffer is left out, so its
completion stays ready until it is written. The write port takes an accepted
flit first, then the completion of channel 0, then that of channel 1, as
``write_vc`` in ``input_unit`` does, and neither channel decides a credit
while a completion of the port is ready. The index is dropped when the other
channel's completion is written, because with one channel cut the input unit
treats both channels alike. A fall at which only the other channel has a
packet open is the one-channel case with the channels swapped, so the model
does not offer it.

Pipeline model
--------------

The model holds three child inputs with their input units, the allocator with
every table, the crossbar registers and three output queues: child output 0
and the two parents. Each input unit has the port register, the SRAM queue
and the read in flight per channel, the three staging entries per channel,
read-side framing, the allocator's view registers loaded from the entry
behind the head, ``read_turn`` and ``vc_turn``. The allocator has ``held``,
``free`` and the round-robin pointer of each output, the stored route of each
input channel, the rotation of the four children and the tie pointer. The
output queues keep their counts, ``oq_pop`` and the channel round-robin.

The environment puts at most one flit a cycle into a port register, on a
channel with a credit left under the limit, with a length of 1 or 2 and a
route up or down. The search starts from two settings:

============  ============  ============================================================
Setting       Credit limit  Traffic
============  ============  ============================================================
staging       5             child 0 alone on both channels, packets of 1 or 2 flits, down
                            to child output 0
allocation    1             child 0 on both channels, child 1 and child 2 on channel 0,
                            all going up, child 1 with packets of 2 flits and child 2
                            also with single flits down
============  ============  ============================================================

A credit limit of 5 is the smallest at which two staged entries, a read in
flight and a flit still in the SRAM queue occur together, which is the case the
read-ahead rule counts reads in flight for. In the allocation setting three
heads can meet on one channel in one cycle with both parents offering, a
2-flit packet holds a parent channel while the other channel interleaves on
it, and the child output takes a head through its own path. The output queues
are 2 entries deep, less than the four-cycle loop from grant to ``oq_pop``, so
they fill and the allocator stalls on free counts.

The up-port choice in the model is the serial rule of the specification. The
closed form that the RTL computes (leads, ties and follows from the registered
margin) is compared with the serial rule at the start of every run, for every
input with four children: each child idle or going up on either channel, every
pattern of offering parents, margins from -4 to 4 on each channel, every
rotation and both tie pointer values. A head sees at most three heads before
it, so larger margins act as 4.

Properties
----------

Link model:

* no write into a full output queue or a full buffer, no sender holding more
  credits than the buffer has entries, and no flit leaving without a credit
  given,
* no flit arrives on an up link without a credit (the protocol error is the
  unexpected message),
* framing: every packet that leaves B starts with a head, its body follows,
  and its last flit has ``err`` set exactly when it was completed with zero
  flits,
* invariants: the credits given cover the buffered flits, a protocol error
  ends with the port down, and while the link is up and quiet A's credits
  equal B's ``held`` and ``given`` equals ``held`` plus ``occupancy``,
* completion: a ready completion (``cut`` set and room in the buffer) loses
  the write port to the other channel in at most 2 cycles in a row, which is
  the other channel's credit limit,
* order: a completion flit of channel 1 is written only in a cycle in which
  channel 0 has no completion ready, which means that channel 0 is not cut or
  its buffer is full,
* completion bound: while every cut channel has room in its buffer, the owed
  completion flits are written one a cycle from the cycle after the cut, so
  the last one is written at most 1 cycle after the cut with one channel cut
  and at most 2 cycles after it with both,
* credits after completion: in the cycle after the port's last completion
  write, with the link up and no protocol error, each channel whose credits
  given are below its limit decides a credit, which is on ``P_in_credit`` in
  the next cycle,
* deadlock: from every reachable state, once software stops, a state is
  reachable with the link up, everything empty and A holding credits up to
  the limit (a Rumur ``liveness`` property).

The specification bounds the last completion write at 63 cycles after link-up
with one channel cut and 126 cycles with both, that is one write a cycle for
the at most 63 flits that a packet of 64 flits can owe on each cut channel.
With packets of at most 2 flits a cut channel owes at most 1 flit, so the
same rule gives 1 cycle per cut channel and 2 cycles with both. The model
counts from the cycle after the cut, in which the completion writes start,
and not from link-up. That cycle is never later than link-up, so this count
is the stricter one and implies the bound of the specification. A completion
whose channel is full in some cycle is left out of the count, since the
hold-off bound covers it. The two cycles from the last completion write to
``P_in_credit`` do not depend on the packet length.

The copy of the link model for ECO S6 (see `Queued flits outlive a short link
fall`_) marks every flit that was in A's crossbar register or output queue in
a cycle with the link down, and every later flit of a packet whose head was
granted in or before such a cycle. It adds two properties:

* no marked flit is sent, so no flit of a packet from before a link fall is
  sent after link-up (an invariant on A's output port register),
* no unmarked flit leaves A's output queue without being sent while the link
  is up.

Pipeline model:

* ownership: a head is written into an output channel only while no other
  packet holds it, and a body only into the channel its own head holds,
* data and order: each flit carries the parity of its place among the flits of
  its input channel still in the node, and must reach its output queue as the
  first of them, so no flit is lost, duplicated or overtaken,
* framing: no body enters staging as a head, a granted flit has the head and
  tail marks of its place in the packet, and a head goes the way its route
  says,
* no staging write while three entries are staged, no write into a full output
  queue, no SRAM queue beyond the credit limit,
* invariants: the allocator's view registers equal the staging head, and each
  free count equals ``OQ_DEPTH`` less the queue entries, the crossbar write in
  flight and the ``oq_pop`` pulse,
* deadlock: once no new head arrives and open packets get their bodies as
  credits allow, some flit moves within 4 cycles, so the node drains.

Each model must also fail on a copy with one rule of the RTL undone. The link
model has three such copies: one without the two-cycle low time of
``P_in_up``, one whose other channel returns credits while a completion is
ready, and one that writes the completion of channel 1 without waiting for
that of channel 0. The pipeline model has one with a bypass that ignores a
read in flight. The ECO copy of the link model has four, listed with its
results.

Results
-------

Rumur 2025.02.02 with unpacked states, checkers compiled with
``gcc -O2 -mcx16``, one thread each, from ``make model MODEL_THREADS=1`` on
this RTL. Other jobs shared the machine, at a load of 4 to 8 on 15 cores.

=======================================  ==========  ===========  ======  ========================================
Run                                      States      Rules        Time    Result
=======================================  ==========  ===========  ======  ========================================
link model, this design as sender        601,974     18,331,850   214 s   no error, liveness proved
link model, fastest partner as sender    619,940     18,949,437   230 s   no error, liveness proved
pipeline model                           1,531,880   6,657,828    373 s   no error
link, up pin without two-cycle low       77,225      1,083,945    8 s     error, as required
link, credits while completion ready     492,457     13,400,787   103 s   error, as required
link, channel 1 before channel 0         145,936     2,264,811    17 s    error, as required
pipeline, bypass during a read           378,140     840,056      59 s    error, as required
=======================================  ==========  ===========  ======  ========================================

The whole target took 17 minutes and at most 262 MB. Each link run spends
about a third of its time on the liveness proof (about 70 s of the 214 s with
this design as sender). An earlier run of the same target at a load of about
9 took 282 s and 277 s for the two link runs. The pipeline model runs past
five minutes on one thread.
With the default of four threads an earlier ``make model`` took 126 s for it,
including about 17 s for the comparison of the up-port choice. On one thread
the search order is fixed, so states, rules and traces repeat from run to run,
and only the times vary with the load.

The copy without the two-cycle low time stops after 8 cycles on the first
trace under Findings, with the port left up after a protocol error. The copy
that returns credits while a completion is ready stops after 14 cycles, when
the other channel takes the write port from a ready completion in a third
cycle in a row. The copy that writes channel 1's completion without waiting
stops after 10 cycles: a packet of 2 flits is open on both channels when B's
enable bit is cleared, the other channel is channel 0, and in the next cycle
both completion flits are ready and both are written. The copy with the early
bypass stops after 10 cycles, when a flit that bypasses staging overtakes the
read of the flit before it.

Further copies, each with one rule changed, were run to see every check fail
once. They are not part of ``make model``. Steps are rule firings in the
trace, one per cycle. The two copies on both channels cut were run on the
present link model, the copy with the lower hold-off bound on the model before
both channels could be cut, and the other link copies before the other
channel's credit count was added. They were not repeated.

=================================================  ======================================================
Change                                             Result
=================================================  ======================================================
completion written into a full buffer              receiver buffer overflow, 10 steps
flits accepted and checked against ``link_up``     flit without a credit on an up link, 12 steps
credit pin not gated by ``link_up``                credit lost or duplicated while quiet, 7 steps
sender keeps its credits while the link is down    credit lost or duplicated while quiet, 10 steps
credits returned while ``cut`` is set              credit lost or duplicated while quiet, 15 steps
no completion of cut packets                       link does not drain (liveness), 19 steps, 453 s
hold-off bound lowered to 1 cycle                  completion lost the write port too long, 19 steps
bound with both channels cut lowered to 1 cycle    a completion was not written within the bound, 11 steps
credit one cycle late after completion             no credit in the cycle after the last completion write, 11 steps
read ahead without counting a read in flight       staging written while full, 11 steps
output channel not held by a head                  head written into a held output channel, 6 steps
held parent still offering credits                 head written into a held output channel, 6 steps
follow step of the closed form inverted            closed form differs from the serial rule
free count not lowered at a grant                  free entries do not match the queue, 3 steps
allocator view loaded from the wrong entry         view does not match the staging head, 7 steps
body flit needing an unheld output                 no flit moves for 4 cycles after new heads stop
bypass during a read, single-flit packets only     flit lost, duplicated or out of order, 16 steps
=================================================  ======================================================

The ECO's copy of the link model ran through ``make eco-model`` with the
default of four threads. The whole target took 20 minutes and at most 160 MB.
With several threads the search order varies from run to run. The passing
runs repeat their states and rules, but a failing copy can stop at another
state count and on another trace.

=========================================  =======  ==========  ===========  ======  ===========================
Run                                        Entries  States      Rules        Time    Result
=========================================  =======  ==========  ===========  ======  ===========================
ECO copy                                   3        1,140,222   35,837,856   370 s   no error, liveness proved
ECO copy                                   4        2,148,542   69,692,061   689 s   no error, liveness proved
released rule                              3        27,132      201,819      1 s     old flit sent, 13 rules
released rule without the check on sends   3        9,322       57,840       0 s     old body flit, 13 rules
flags never cleared by a write             3        2,808       15,114       0 s     new flit discarded, 8 rules
stale head ready to send                   4        42,694      426,231      2 s     old flit sent, 21 rules
=========================================  =======  ==========  ===========  ======  ===========================

With 4 entries the search itself ends after about 270 s, and the liveness
proof takes the rest. An earlier run of the target on two threads, while a
sign-off run shared the machine, gave the same states and rules for the
passing runs (486 s with 3 entries) and stopped its liveness proof with 4
entries at a time-out of 600 s. The copy without the ready rule passed with 3
entries (1,140,222 states, 35,837,856 rules, 499 s on two threads), which is
why the target runs it with 4. One run of the copy without the check on sends
stopped on an old head instead of an old body (696,636 states, 100 s).

Findings
--------

Up pin low for one cycle
~~~~~~~~~~~~~~~~~~~~~~~~

With ``own_up`` following the enable bit, the model found this trace at B:

=====  ================================================  ======  ============  ==========
Cycle  Event                                             enable  ``P_in_up``   violated
=====  ================================================  ======  ============  ==========
t      flit without a credit on the other channel        1       1             0
t+1    ``error`` clears the enable bit at the edge       1       1             1
t+2    an ``ENABLE`` write sets the bit again            0       1             1
t+3                                                      1       0             1
t+4                                                      1       1             1
=====  ================================================  ======  ============  ==========

``violated`` clears only in a cycle in which ``own_up`` and its delayed copy
are both low, which never comes, so the port stays up and discards every flit.
A second trace needs only a one-cycle dip of either up pin: a head granted in
the last up cycle is still in the crossbar register during the dip and reaches
the output queue after it, while the rest of its packet, granted during the
dip, is dropped. The head is sent in the new link epoch and B takes the next
packet's head as its body. The RTL now keeps a fallen up pin low for at least
two cycles, and the interface requires the same of the partner. With two
cycles the model finds no error, also with a partner that uses a credit one
cycle after seeing it. The bench checks the rule at every run and lines an
``ENABLE`` write up with a protocol error in the ``proto_error`` run.

Completion into a full buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A completion flit written while the buffer is full overflows it. At full size
this takes a 63-flit packet and the head of a 64-flit packet on one channel
with the output stalled. The input unit writes a completion flit only while
``occupancy`` is below the buffer size. The ``link_fail`` run restarts every
input channel over a full buffer.

Completion held off by the other channel
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An accepted flit takes the write port before a completion, so in the earlier
RTL a cut channel completed only in a cycle in which no flit arrived on the
port. A partner that streamed on the other channel at one flit a cycle held
the completion off for as long as the stream lasted, and the cut packet kept
its output channel meanwhile. The liveness property could not show this,
because the environment may always pause the stream.

The input unit now returns no credit on either channel of the port while a
completion is ready (``cut`` set and fewer than 64 flits in its channel). The
other channel then can take the write port only with the credits that the
partner already holds or has in flight, which its credit limit bounds, and the
completion is written once they are used. The link model counts the other
channel's credits under this rule and asserts that a ready completion loses
the write port in at most 2 cycles in a row, the other channel's limit in the
model. With ``make model`` the link model passes (see Results). The bound is
tight, since a copy that lowers it to 1 cycle fails.

The copy without the rule (``link_hold.m``, made and run by ``make model``)
fails with ``a ready completion lost the write port for too long`` after 14
cycles. A head of 2 flits arrives behind one buffered flit, the link falls with
that packet cut and the buffer full, and the link comes up again. When a flit
leaves, the completion is ready, and the other channel, still given a credit
in every cycle, takes the write port in three cycles in a row. Its count of
credits given stays at 1, so the stream and the hold-off can go on without
end. The bench's ``holdoff`` run checks the bound of the specification at full
size for a completion owed at link-up, see *Verification of the fat-tree
switch node* (section Completion bound).

Acceptance against the delayed up pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the two-cycle low time, two details of the input unit are needed: a flit
is accepted against ``own_up`` delayed by one cycle and the registered
``out_up``, as the pins stood when it was sent, and a credit decided in the
last cycle before ``link_up`` falls is not driven on ``P_in_credit``.
Accepting against ``link_up`` gives a protocol error on a legal flit, and
driving the credit anyway gives A a credit that B does not count (see the
changed copies above).

Order of two completions
~~~~~~~~~~~~~~~~~~~~~~~~

With both channels cut the model finds no error. Two statements of the
specification describe the RTL only in part, and the model follows the RTL.
The specification says that channel 0 is completed first. The input unit
gives channel 0 the write port only while its completion is ready, so while
channel 0 waits for room in a full buffer, channel 1 completes first. The
order property is written in this form.

The specification also bounds the resume of a completion that waits for a
full buffer at two cycles plus the credits that the partner still holds on the
other channel. A channel 1 whose buffer gets room while channel 0 is still
being completed waits for the rest of channel 0's completion, up to 63 cycles
with no credit held, which stays within the 66 cycles given as the total. In
the model channel 0 owes one flit, so this wait is one cycle and lies inside
the hold-off bound of 2 cycles. The case follows from the RTL and is not
checked by the model. The bench run ``both_full`` checks it at full size
(*Verification of the fat-tree switch node*, section Both channels cut over
full buffers).

Queued flits outlive a short link fall
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This is finding S6 of *Design review*. The output queue drops one entry a
cycle while the link is down, and an up pin that falls stays low for at least
two cycles, so only two entries of a channel are certain to be dropped. With
``queue_depth`` set to 3 the link model fails with ``a body flit arrived where
a head was expected`` after 12 cycles (655,110 states, 140 s on one thread,
the link model otherwise unchanged). A holds a single-flit packet and the head
of a 2-flit packet in its queue and the body in the crossbar register when a
core reset of B, followed by an ``ENABLE`` write, keeps B's up pin low for
exactly two cycles. A's link is down for two cycles and drops the single-flit
packet and the head. The body stays in the queue and is sent on the first
credit after link-up, where B expects a head.

The link model in ``make model`` has 2 entries, which always drain in the two
cycles, so it cannot show the fault. The released RTL keeps it.

ECO S6 (*ECO for stale output queue entries*) is checked on a copy of the link
model that ``make eco-model`` makes from ``eco/s6_model.patch``, so that
``make model`` keeps the released rule. The copy has 3 output queue entries
and follows ``output_unit`` with the ECO's patch:

* every ``stale`` flag of the port is set in a cycle with ``link_up`` low, and
  the flag of an entry is cleared when the entry is written with ``link_up``
  high, so an entry written in the first cycle of a fall is stale,
* while the link is down the head leaves unsent, stale or not, and a stale
  head also leaves once the link is up again, one entry a cycle with
  ``oq_pop`` as for a send,
* a stale head is not ready to send.

The queue of the model is kept in order from its head, so each flag moves
with its flit. Flags of empty entries are left undefined, because the write
of an entry sets or clears its flag before the flag can be read. A core reset
of A empties the queue and keeps the link down until software enables it,
which covers the setting of every flag in reset. The stall term and
``STALL_COUNT`` are left out, as the model has no counters.

The framing check at B finds an old body flit but not an old packet that is
sent whole, so the copy adds the properties of marked flits (see
Properties). With 3 entries and with 4, the depth that the release builds,
it finds no error and proves liveness.

The copy with the released rule, in which a stale head neither leaves after
link-up nor is kept from sending, fails with ``no flit from before a link
fall is sent after link-up`` after 12 steps. A queues three single-flit
packets, and the other channel takes the link in the one cycle in which A
holds a credit. A core reset of B followed by an ``ENABLE`` write keeps A's
link down for exactly two cycles, which drop the first two packets. The
third, granted in the last cycle before the fall and written in its first
cycle, is sent on the first credit, in the second cycle after link-up. B
receives a whole packet, so the framing check alone misses this trace.
Without the new invariant the same copy fails on the framing at B, either on
the trace above (``a body flit arrived where a head was expected``) or on the
head of a cut packet that is sent after link-up and followed by a new head
(``a head where the rest of a packet was expected``), whichever the threads
reach first. A copy whose flags a write never clears fails after 6 steps
with ``a flit granted after the last link fall was discarded``, on the first
flit written after link-up.

The rule that a stale head is not ready decides nothing with 3 entries, and
a copy without it passes with the same state count. At most one stale entry
is left at link-up, and it leaves in the first cycle with the link up. A
credit reaches A's send decision in the second cycle after A's link-up at
the earliest, when B comes up one cycle before A, decides a credit in its
first cycle up and drives it in the next. With 4 entries the second stale
entry is the head in that cycle, and the copy without the rule fails with
``no flit from before a link fall is sent after link-up`` after 11 steps.
``make eco-model`` therefore runs this copy with 4 entries.

Decisions
---------

* ``error_race`` in the link model lets an ``ENABLE`` write land in the cycle
  after a protocol error. It is on, as the RTL allows it.
* The pipeline model leaves out link credit stalls at the outputs. Each one
  multiplied the state count by six to eight, and the queues still fill
  through the grant-to-``oq_pop`` loop and the two channels sharing a link.
* The pipeline model lets at most one flit enter the node a cycle. Heads still
  meet in staging, because the allocator holds them back on free counts and
  on the channel round-robin.
* The pipeline model takes link credits of the parents as equal, so the
  up-port choice compares free entries only. Every margin is covered by the
  comparison at the start of the run.
* The stored route of an input channel is cleared at its tail in the model to
  merge states. The RTL keeps the old value, which no flit reads.
* The link model keeps only the credit count of the other channel at B. A
  first version also held the other channel's credits at A, its flit in A's
  output register and in B's port register, and a sender that chose in every
  cycle whether to use a credit. Its search ended at 4.6 million states after
  345 s, and its liveness proof was stopped unfinished at 701 s, so it was cut
  down. The count lets a flit take the write port in the cycle after its
  credit is decided, earlier than any partner can, which only widens what the
  completion bound must hold against.
* The partner of the link model is a constant rather than a choice at the
  start, and ``make model`` runs the model once for each value. One run over
  both partners took 444 s on one thread for the model before both channels
  could be cut (991,866 states, packed states).
* The other channel can be cut only by a fall that cuts the modelled channel's
  packet too, and its index is kept only while its own completion is owed. A
  first version let it be cut at any fall and kept the index until both
  channels were completed. On one thread its search had passed 1.33 million
  states after 586 s when it was stopped.
* The cycle rule takes a single choice where a core reset overrides the
  others: no flit leaves B's buffer and the other channel stays quiet in a
  cycle in which B is reset, and the other channel does not take A's link in a
  cycle in which A is reset. With the guard terms ordered so that the cheap
  ones come first, this lowered the run time by about an eighth at the same
  state count.

Not modelled
------------

* The return direction of a link, which is the same logic with the ends
  swapped, and misrouted packets, upstream ``err`` marks and the drop path of
  a link that is down in the pipeline model.
* In the link model, the other channel's buffer, its sender and its packets.
  Its completion is one flit and never waits for room, so two channels that
  wait for room at once, and a channel 1 that waits behind a longer completion
  of channel 0, are not checked. Both channels are cut only by one fall, not
  by a second fall while the modelled channel still waits for room. Since the
  index is dropped with the other channel's completion, a fault that depends
  on the index of a single cut channel is not seen (for example credits held
  back only for channel 0's completion).
* Parent inputs, child outputs 1 to 3 and the fourth child input in the
  pipeline model. Their logic is that of the modelled ones.
* Throughput: that a backlogged channel sends a flit every cycle is measured by
  the bench, not checked here.
* The registered form of the parent comparisons (``lead``, ``margin_odd``) and
  the pipeline register on the parents' link credits, which assertions in
  ``switch_allocator`` check against the counts.
* Sizes: buffers of 2 and 5 flits stand for 64, output queues of 2 entries for
  ``OQ_DEPTH``, and packets of 1 or 2 flits for 1 to 64. On the link, 2
  entries hide the fault under Findings (Queued flits outlive a short link
  fall). The ECO's copy of the link model has 3 and 4 entries.

Running
-------

::

    make model

The target stops with an error when ``rumur`` is missing, when a checker
reports an error or does not finish within 600 s, and when a changed copy
passes. Logs are in ``build/model``. The thread count is fixed when Rumur
writes the checker. It is 4 unless ``MODEL_THREADS`` is given, and the figures
of ``make model`` under Results come from ``MODEL_THREADS=1``.

::

    make eco-model

The ECO's copy of the link model and its changed copies run in the same way,
with a time-out of 1800 s for each checker (``ECO_MODEL_TIMEOUT``), and their
figures under Results come from the default of four threads. Neither ``make model``
nor CI runs them.
