Model checking
==============

The link protocol is checked with a Murphi model (``model/murphi/link.m``)
before the input unit and output unit RTL is final. The model is run with
Rumur. It follows the rules of *Interface of the fat-tree switch node*
(sections Link protocol, Packets for a link that is down) and the registers of
the input unit in *Fat-tree switch node specification* (section Input unit),
cycle by cycle.

Link model
----------

The model holds one direction of one link. End A sends flits and end B
returns credits, and each end has its own core reset, enable bit and up pin.
Every register on the path is modelled, so the latencies between the two
ends are those of the design.

==================  ============================================================
End                 State
==================  ============================================================
A (sender)          enable, reset, ``own_up`` and its one-cycle delay, registered
                    ``out_up``, ``link_up``, credit port register, link credit
                    count, output queue, output port register, and the
                    allocator's open packet with its drop flag
B (receiver)        enable, reset, ``own_up`` and its one-cycle delay, registered
                    ``out_up``, ``link_up``, port register, ``held``, ``given``,
                    credit limit, credit output flop, buffer, ``remaining``,
                    ``cut``
Checker             framing of the flits that leave the buffer of B
==================  ============================================================

Each rule firing is one clock cycle. In every cycle the environment chooses,
for each end, whether to keep the port's state, write its enable bit to the
other value, apply a core reset or (at B) write a new credit limit. It also
chooses whether the allocator of A offers a flit (a head of 1 or 2 flits, or
the next body flit), whether B's buffer releases a flit, and whether B's other
channel takes the write port or sends a flit without a credit. Software may
write in any cycle, also in the cycle after a protocol error has cleared the
enable bit. A flit carries its index in the packet, and completion flits are
marked as zero flits.

Both ends drive their up pin as the RTL does: ``own_up`` follows the enable
bit, except that once it has fallen it stays low for at least two cycles.

============================  =====
Size                          Value
============================  =====
channels                      1, and the other channel as interference
buffer of B (``occupancy``)   2
credit limit                  1 or 2, changed at any cycle
output queue of A             2
packet length                 1 or 2
============================  =====

The model leaves out the return direction, which is the same logic with the
ends swapped. The inside of the buffer (SRAM, reads in flight, staging) is
one queue of two entries, and the allocator of A writes into its output queue
from a registered count of free entries. Flits that arrive with ``err`` from
upstream and the misroute and drop paths are not modelled.

Properties
----------

Assertions stop the search on a write into a full output queue or a full
buffer, on a sender that holds more credits than the buffer has entries, on a
flit that leaves without a credit given, and on framing: every packet that
leaves the buffer of B starts with a head, its body follows in index order,
and its last flit has ``err`` set exactly when it was completed with zero
flits. The invariants are:

* the credits given out cover the flits in the buffer,
* a protocol error ends with the port down,
* while the link is quiet and up, no credit is lost or duplicated,
* from every reachable state the link drains once software stops (a Rumur
  ``liveness`` property), which covers deadlock and a credit lost for good.

Results
-------

``make model`` runs the model and then a copy in which B's up pin follows the
enable bit with no minimum low time, which must fail. Figures are for Rumur
2025.02.02 with 4 threads, from ``make model`` at the frozen RTL.

==========================================  ==========  ===========  ======  ===============================================
Configuration                               States      Rules        Time    Result
==========================================  ==========  ===========  ======  ===============================================
model as committed                          521,914     26,546,105   91 s    no error, liveness proved
up pin of B without the two-cycle low time  found at once            < 1 s   error: a head where the rest of a packet was
                                                                             expected
==========================================  ==========  ===========  ======  ===============================================

Findings
--------

Up pin low for one cycle
~~~~~~~~~~~~~~~~~~~~~~~~

An earlier form of the model, with the up pin following the enable bit, found
this trace: a flit without a credit on the other channel raises a protocol
error, which clears B's enable bit, and software sets the bit again in the
next cycle. ``P_in_up`` is then low for a single cycle. ``violated`` clears
only when ``own_up`` and its delayed copy are both low, so it never clears,
and the port discards every flit until it is disabled again. A partner that
registers the pin can also miss such a dip, and then sends body flits into a
new link epoch. The RTL now keeps a fallen up pin low for at least two
cycles, and *Interface of the fat-tree switch node* (section Link state)
requires the same of the partner. The bench checks both at every run and
lines an ``ENABLE`` write up with a protocol error in the ``proto_error`` run.

Completion into a full buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A completion flit written while the buffer is full overflows it. At full size
this takes a 63-flit packet and the head of a 64-flit packet on one channel
with the output stalled. The input unit writes a completion flit only while
``occupancy`` is below the buffer size, and the model follows it. The
``link_fail`` run restarts every input channel over a full buffer.

Not checked
-----------

The allocator pipeline (staging read-ahead, bypass, output hold, the up-port
choice with its tie pointer and the free-entry counts) has no finished model.
A model of three child inputs and three outputs was begun, and at the sizes
where requests collide its state space did not finish within the time
available, so it is not part of ``make model``. Ownership, order and deadlock
in the allocator rest on the bench and on the allocator's assertions until
that model runs.
