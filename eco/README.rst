ECO for stale output queue entries
==================================

The released node breaks the rule of the interface document (*Interface of the
fat-tree switch node*, *Link failure*) that a link failure discards every flit
waiting in the port's output queues. Its output unit drains each queue one
entry a cycle while the link is down, so a drop shorter than the queue depth
leaves entries behind, and they are sent after link-up. The shortest drop that
the interface allows is two cycles, and ``OQ_DEPTH`` is 4, so two body flits of
a packet from before the drop can reach the partner. This is case S6 of the
design review (*Design review*), and the bench run ``dip`` shows it on the
released RTL (*Verification of the fat-tree switch node*, *Failing runs*).

The fix is an RTL change to the output unit, kept as a patch so that the
frozen RTL and layout run R10 stay as they are, and a layout ECO on R10's
final database that makes the same change in gates.

Change
------

Each output queue entry gets a ``stale`` flag on the free-running clock. The
rest of the output unit, the allocator and the crossbar are unchanged.

============================  ==================================================================
Signal                        Rule
============================  ==================================================================
``entry_stale``               every flag of the port set in each cycle in which ``link_up`` is
                              low or the core is in reset; a flag cleared when its entry is
                              written with ``link_up`` high
``head_stale``                the flag of the entry at the read pointer
``leave`` (discard)           while the link is down the head leaves, as released; a stale head
                              also leaves once the link is up again; one entry a cycle, with
                              ``oq_pop`` as for a send
``ready``                     also requires the head not to be stale
``stall``                     also requires the head not to be stale
============================  ==================================================================

Discarding after link-up keeps ``oq_pop`` at one entry a cycle for each
channel, so the allocator's count of free entries and the parent credits of
the up-port choice follow the queue as before. A flit written after link-up
sits behind any stale entries and is sent once these have gone. Discarding
starts in the first cycle of a drop and a drop lasts at least two cycles, so
at most ``OQ_DEPTH`` less two stale entries are left at link-up.

The following points were checked against the interface document.

* Credits. The link credit count does not depend on the queue. It is held at
  0 while the link is down and counts every returned credit once the link is
  up. A stale entry is never sent and takes no credit, so credits that return
  while stale entries are discarded are all kept.
* Packets that held the output. The allocator marks such a packet as dropped
  when the link falls and never writes its later flits. The one flit that can
  still be written, granted in the last cycle before the fall and written in
  the first cycle after it, is stale from its write.
* ``FLIT_COUNT`` counts sent flits only, so discarded entries are not counted.
* ``STALL_COUNT``. A stale head does not wait for a credit, because the
  interface has already discarded it, so its cycles are not counted.

A first form of the patch dropped the release's discard while the link is
down and relied on the flags alone. The form here keeps that term. Both pass
every bench run, but with the term the change reduces exactly to gates around
the released logic (below), with no gate of the routed design changed.

Gate-level form
---------------

``flow/eco_s6.tcl`` adds the change to R10's routed netlist without changing
any of its gates. The nets it needs are all flop outputs or clock-gate enables
and are found by name: the valid bits, read pointers and ``pop`` of each
channel, ``own_up`` and ``partner_up`` of the port (``link_up`` is their AND),
the core reset synchroniser, and the ``ENA`` pin of each entry's clock gate,
which is the entry's write.

=====================  ========================================================================
Gates                  Function
=====================  ========================================================================
head stale             two OAI22 (entries 0 and 1, 2 and 3) of the flags and read pointer bits
valid bits, gated      each valid bit's functional loads moved to an AO221 that reads the bit
                       as 0 while the link is up and the head stale; scan loads stay on the flop
discard override       while the core is out of reset, the link up, the head stale and the
                       queue not empty: read pointer turned, head's valid bit cleared (AO22 at
                       each D pin) and ``pop`` set (OR2)
stale flags            48 SDFH flops, next state NAND2 of reset-and-link-up and the
                       flag-or-write; each put into the scan chain after the nearest pointer,
                       valid or credit flop of its output unit, on that flop's clock leaf
=====================  ========================================================================

The gating holds in reset too, because ``out_flit`` has no reset and follows
the send decision. A first form gated only out of reset and differed from the
patched RTL in the first cycle of a core reset. The review found it, and the
equivalence job gave no answer on it (exit 2, ``tools/logs/eco_s6_equiv.txt``)
where the form here passes.

Files
-----

============================  ====================================================================
File                          Contents
============================  ====================================================================
``s6_drain.patch``            ``rtl/output_unit.sv`` and the matching *Output unit* section of the
                              specification (*Fat-tree switch node specification*)
``s6_bench.patch``            ``tb/ft_tb_pkg.sv`` and ``tb/ft_node_tb.sv``: the ``dip`` run also
                              reads ``STALL_COUNT`` of the cut channel. The ``dip`` row of the run
                              table and a row of *Checks seen failing* in the verification
                              document
``s6_model.patch``            ``model/murphi/link.m``: the link model with the ``stale`` flags and
                              3 output queue entries
``flow/eco_s6.tcl``           the edit on R10's final database, placed and routed
``flow/eco_s6_final.tcl``     the stage-12 repair of the edited design and its final views
``signoff/ft_node_s6.toml``   the ECO's sign-off configuration: the same limits, the patched
                              copy's design file and a ``[frozen]`` table on R10's final DEF
============================  ====================================================================

``make eco-src`` copies the committed tree into ``build/eco/src``, applies
``s6_drain.patch`` and ``s6_bench.patch`` (``ECO_PATCHES``), joins ``dip`` to
the ``link_fail`` bench entry (sign-off takes twelve entries at most) and
writes the copy's design file with its paths from the project's root
(``build/eco/design_s6.json``). ``make eco-layout`` runs the two layout steps,
and ``make eco-signoff`` the ECO's own checks and then its whole sign-off run.
``make eco-model`` applies ``s6_model.patch`` to a copy of the link model in
``build/model`` and runs it with the copies that must fail. The model patch is
left out of ``ECO_PATCHES``, so the patched tree, its synthesis and its bench
do not depend on it, and ``make model`` keeps the released model.

Checks of the RTL change
------------------------

The sign-off checks of the patched copy ran as part of the ECO's sign-off
runs (*Runs*, ``runs/eco_s6.rst``). The other checks below ran on copies
outside the repository, except the link model, which ``make eco-model`` runs
(*Model checking*, section Queued flits outlive a short link fall).

=====================================  ==============================  ==============================
Check                                  Released RTL                    With the change
=====================================  ==============================  ==============================
twelve bench entries                   all pass                        all pass
``dip``                                fails: flits 3 and 4 of the     passes, no flit from before
                                       old packet 4 and 5 cycles       the drop after link-up
                                       after link-up
sign-off coverage, lines               607 of 607                      614 of 614
sign-off coverage, branches            166 of 166                      168 of 168
sign-off mutants                       28 of 30, control 20 of 20      28 of 30, control 20 of 20
link model, 3 queue entries            fails: a flit from before the   passes, liveness proved
                                       fall sent after link-up
link model, 4 queue entries            not run                         passes, liveness proved
=====================================  ==============================  ==============================

The two surviving mutants are the release's own (the child order of the
up-port choice and an SRAM write clock, *Verification of the fat-tree switch
node*). The sign-off's sample drew no mutant from the new logic, so copies of
the first form of the patch were built by hand and run on all twelve entries
and ``dip``. A stale head sent when a credit is there, a stale head counted as
a stall, discarding only while the link is down (as released), a flag never
cleared and a flag never set were each caught by ``dip`` or by every run. The
bench check of ``STALL_COUNT`` was added because the copy that counts a stale
head as a stall passed every run before it. After each two-cycle drop the
patched RTL reads 65 where the node held no credit for 64 cycles while the old
packet waited, and 73 after 73 cycles without a credit in the cases with
``ENABLE``.

A stand-alone simulation of the first form, with random grants, credit
returns and drops, passed seven seeds of 200,000 cycles and failed on the
released unit. It was not repeated on the form here. The review below ran its
own comparison of the form here with the gate-level construction, and a link
model of the output unit at depths 2 to 6.

Review
------

The change and the gate-level form were reviewed from the requirements, the
interface document and the specification alone, as S5 was (*Design review*,
*Review of the discard rule*). The review worked the cases cycle by cycle,
compared the patched unit in lock step with a model of the gates over random
inputs, proved them equal with Yosys's ``equiv_induct`` and ran a link model
with a counting allocator, a credit-holding partner and a scoreboard. It
found the reset-cycle difference of the first gate-level form (fixed before
the layout ECO ran), this note describing the first form of the patch (now
rewritten), and a ``STALL_COUNT`` difference at ``OQ_DEPTH`` 5 and 6 that is
listed as open.

Open
----

* At ``OQ_DEPTH`` 5 and 6, which the parameter allows but the release does
  not build, a new flit can wait behind stale entries with no credit, and
  ``STALL_COUNT`` then reads up to two below the interface's rule. At depth 4
  no new flit waits behind a stale entry.
* No bench run places a flit behind stale entries through the whole node: at
  depth 4 this cannot happen, and in ``dip`` the new packets arrive 11 or more
  cycles after link-up.
