First routed layouts at sign-off
================================

The first layout without router violations was taken to sign-off's timing and
electrical checks with ``signoff run signoff/ft_node.toml --only
slack,electrical --out build/signoff_slack``. Slack passed from the start.
The electrical check failed twice, for causes in the flow.

Ports without a buffer
----------------------

::

  fail port_buffers: 85 ports meet logic with no buffer or pad between:
       child0_in_credit[0], child0_in_credit[1], child0_in_valid, child0_out_up, child1_in_valid and 80 more

The flow put no buffer on the ports. Most data inputs had one by chance, the
first of their hold buffers, while the link control pins met their register
or gate directly. The placement stage now runs ``buffer_ports`` before the
first repair. The case analysis on ``scan_en`` is lifted for that step, since
both steps take the port for a constant and leave it out.

Slew on the scan enable tree
----------------------------

::

  fail slew/func/SS: 25 pins over; worst g_port[3].u_input.partner_up/SE 0.487 ns (at most 0.32),
       g_port[3].u_output.out_flit[58]/SE 0.4782 ns (at most 0.32)

The ``scan_en`` tree was repaired once, at placement. Behind the tree,
``scan_en`` is a constant in both modes, so the repairs there passed over its
nets, and the routed wires pushed 25 enable pins over the limit. Those
repairs now lift the case analysis in both modes while slew and load are
repaired, and keep a fifth of each limit in hand for the extracted wires.

Figures
-------

==========================  ==============  ==============  ==============
Figure                      No port buffer  Port buffers    Enable repair
==========================  ==============  ==============  ==============
setup, func, SS             +30.1 ps        +32.4 ps        +25.9 ps
hold, func, SS              +18.3 ps        not kept        +21.3 ps
hold, func, FF              +5.6 ps         +5.2 ps         +5.9 ps
electrical items passed     12 of 13        9 of 13         13 of 13
router violations           0               0               0
==========================  ==============  ==============  ==============

In the last run the worst setup path is the up-port choice,
``g_port[0].u_input.own_up`` to ``u_allocator.lead[0]``. The worst hold path
is a scan link between two output queue entries of parent0
(``stored_flit[104]`` of entries 3 and 0) at the fast corner. The flow's own
report after extraction read +15.7 ps of setup and +20.0 and +5.6 ps of hold,
within 10 ps of sign-off.

Only the slack and electrical checks were run. Placement, grid, routing,
DRC, LVS, IR drop and the clock checks were not run on these layouts.
