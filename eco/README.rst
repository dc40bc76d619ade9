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
frozen RTL and the routed database of layout run R10 stay as they are.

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
``leave`` (discard)           a stale head leaves, one entry a cycle, whether the link is down
                              or up again, with ``oq_pop`` as for a send
``ready``                     also requires the head not to be stale
``stall``                     also requires the head not to be stale
============================  ==================================================================

The discarding after link-up keeps ``oq_pop`` at one entry a cycle for each
channel, so the allocator's count of free entries and the parent credits of
the up-port choice follow the queue as before. Flits written after link-up
sit behind the stale entries and are sent once these have gone. The first
stale entry leaves in the second cycle of a drop, so at most ``OQ_DEPTH`` less
one are left at link-up.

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
  interface has already discarded it, so its cycles are not counted. The
  register's own description (the head of the queue waited for a link credit
  while the link was up) says the same, and the interface text stays as it
  is.

The review's plan set the flag only on valid entries. Here every flag is set
while the link is down. That saves the gating with the valid bits and covers
the flit written in the first cycle after the fall without relying on the
two-cycle minimum of a drop. Both forms pass every bench run and the
stand-alone simulation described below. The release also discarded an entry
in the first cycle of a drop, before any flag is set. That term was left out
of the discard rule, since the flags cover the same entries one cycle later,
and with or without it the bench logs and the stand-alone simulation showed
no difference.

Files
-----

==================  ====================================================================
File                Contents
==================  ====================================================================
``s6_drain.patch``  ``rtl/output_unit.sv`` and the matching *Output unit* section of the
                    specification (*Fat-tree switch node specification*)
``s6_bench.patch``  ``tb/ft_tb_pkg.sv`` and ``tb/ft_node_tb.sv``: the ``dip`` run also
                    reads ``STALL_COUNT`` of the cut channel. The ``dip`` row of the run
                    table and a row of *Checks seen failing* in the verification
                    document
==================  ====================================================================

Both patches apply with ``patch -p1`` from the root of a copy of the
repository, the RTL patch first. The sign-off of the patched design also needs
the ``dip`` run among its bench entries. Sign-off takes at most twelve, so it
joins the ``link_fail`` entry of ``design.json`` as ``+test=link_fail,dip``.

::

  git clone REPO COPY
  cd COPY
  patch -p1 < eco/s6_drain.patch
  patch -p1 < eco/s6_bench.patch

The bench check of ``STALL_COUNT`` was added because a copy of the patched
output unit that counts a stale head as a stall passed every bench run. After
each two-cycle drop it reads 67, where the node held no credit for 64 cycles
while the old packet waited before the fall and the register must read 63 to
65. The patched RTL reads 65 there, and in the cases with ``ENABLE`` it reads
73 after 73 cycles without a credit.

Checks
------

Each check ran on a copy made by ``git clone`` of commit ``d21aece`` with the
patches applied. The bench was built with Verilator as ``make bench`` builds it
(``-j 4``), and each entry of ``design.json`` and ``+test=dip`` ran alone with
``+period_ns=1``. The bench runs and synthesis were repeated on an unpatched
copy for comparison. The release's sign-off figures are those of sign-off run
S12.

::

  signoff run signoff/ft_node.toml --only design,bench,coverage,mutants -j 4 --out DIR
  make synth count xcheck lint BUILD=DIR THREADS=4

=====================================  ==============================  ==============================
Check                                  Released RTL                    With the change
=====================================  ==============================  ==============================
twelve bench entries                   all pass                        all pass, with the same
                                                                       output
``dip``                                fails: flits 3 and 4 of the     passes, no flit from before
                                       old packet 4 and 5 cycles       the drop after link-up,
                                       after link-up, 4,273 cycles     2,845 cycles
sign-off bench step                    pass, 12 entries (run S12)      pass, 12 entries with
                                                                       ``link_fail,dip``
sign-off coverage, lines               607 of 607 (run S12)            614 of 614
sign-off coverage, branches            166 of 166 (run S12)            168 of 168
sign-off mutants                       28 of 30, control 20 of 20      28 of 30, control 20 of 20
                                       (run S12)
four-state reset check                 pass                            pass
lint                                   pass                            pass
=====================================  ==============================  ==============================

The two surviving mutants are the release's own (the child order of the
up-port choice and an SRAM write clock, *Verification of the fat-tree switch
node*). The sign-off's sample drew no mutant from the new logic, so the copies
below were built by hand and run on all twelve entries and ``dip``. The copies
that count a stale head as a stall and that set the flags only on valid
entries were run with the bench patch, the others without it.

======================================================  ========================================
Copy of the patched output unit                         First failing run
======================================================  ========================================
stale head sent when a credit is there                  ``dip``
stale head counted as a stall                           ``dip`` (``STALL_COUNT`` check above)
discarding only while the link is down, as released     ``dip``
flag never cleared                                      every run
flag never set                                          ``link_fail``, ``dip``
flag set only on valid entries, as first planned        none (a correct variant)
======================================================  ========================================

A stand-alone simulation of the output unit, outside the repository, ran
200,000 cycles per seed with random grants, credit returns and drops. Five
seeds had drops of 2 to 6 cycles and a partner that holds at most three
credits, and two had drops of 1 to 3 cycles, up times of at most 8 cycles and
one credit. It checked that no flit written before or during a drop is sent,
that every other flit is sent in order, that the node's credit count equals
the partner's each cycle while the link is up, and that every entry is popped
once. Seven seeds passed, with about 14,000 flits written behind a stale head
in each of the first five. The same simulation fails on the released output
unit.

Synthesis
---------

The patched copy was synthesized by ``make synth count`` with the release's
script and approved list. The unpatched copy, synthesized the same way, gave a
netlist identical to the release's.

====================  ==================  ==================  ==================
Figure                Released RTL        With the change     Difference
====================  ==================  ==================  ==================
cells                 54,965              55,099              +134
flops                 16,586              16,634              +48
cell area (um2)       12,241.152          12,268.679          +27.527
off-list instances    0                   0
SLVT share            2.4%                2.5%
====================  ==================  ==================  ==================

The 48 new flops are the ``entry_stale`` flags (6 ports, 2 channels, 4
entries), each a DFFHQN with its set merged into the next-state logic, like
the other control flops. Synthesis re-optimized the flat design and changed
the cell mix throughout, so the difference of 86 logic cells is a net figure
and not a list of added gates. The layout ECO adds the change by hand: per
channel four flags with their next-state gates, the four-way selection of the
head's flag, one more input to ``ready`` and ``stall``, and the changed
discard term, with one signal per port for reset or link down. None of the
twenty worst paths that synthesis reports passes through the new logic.

Still to do
-----------

* The layout ECO on the routed database of layout run R10: the 48 flags as
  scan flops (SDFH) like every other flop, stitched into the 32 chains by
  location (R10 has 518 or 519 flops a chain, so one or two more a chain keep
  them within 5% and under 800), the new gates placed beside each output unit,
  and the changed nets routed. Its netlist is then proved equal to the patched
  RTL, and the off-list count must stay at zero.
* Its sign-off configuration, with the same limits, a ``[frozen]`` table for
  R10 and its own targets, and the bench entries above, and a ``make`` step
  that applies these patches to a copy before the ECO runs.
* A fresh review of the change from the requirements and the specification,
  as for S5, and then the design review's S6 row and the verification
  document's *Failing runs* section brought up to date.
* The link model of the model checking with a queue of three or more entries
  was not run against the change.

Not checked
-----------

No run places a flit behind stale entries through the whole node: in ``dip``
the new packets arrive 11 or more cycles after link-up, when the queue holds
no stale entry. Only the stand-alone simulation covers that case. The bench
does not drop the link in the ``random`` run. Timing of the change was seen
only in synthesis, which uses ideal clocks and wires estimated by fan-out.
