ECO stage on a routed partition with hold misses
================================================

Run r035 exercised the post-route ECO stage (``flow/eco.tcl`` with
``flow/partition/8_eco.tcl``) on a routed partition that misses hold. The
layout was built at commit 94574bf with the hold repair of the tree and
routing stages held back, so that the routed database carried real misses:

.. code-block:: sh

   make part-route HOLD_SLACK_MARGIN=-15

The routing stage then read hold at the fast corner as -8.7 ps. The ECO
stage ran on that ``7_route`` database with the flow's own hold margin of
10 ps and the finish stage's extraction (``-for_timing``), on four threads.
It took 27 seconds.

The partition as routed at commit 3699cd8, whose finish stage had read hold
as -3.1 ps (r011, r014), was rebuilt first. Rebuilt today it reads +1.4 ps
with the couplings and passes the ECO through unchanged, since the -3.1 ps
came from the extraction's couplings (see the run record on extraction for
timing). A rebuild of the present flow with a hold margin of 0 also read
+4.4 ps and passed through unchanged.

Before and after
----------------

.. code-block:: text

   eco: before, setup 15.0 ps, hold -8.7 ps, 0 slew, 0 capacitance and 0 fanout violations
   [INFO RSZ-0046] Found 1195 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2786 hold buffers.
   eco: 2974 cells changed, 5697 nets rerouted
   [INFO DRT-0199]   Number of violations = 0.
   eco: after, setup 15.0 ps, hold 11.2 ps, 0 slew, 0 capacitance and 0 fanout violations

==================================  ==========================  ==========================
figure                              before (7_route)            after (8_eco)
==================================  ==========================  ==========================
worst setup slack, SS               +15.0 ps                    +15.0 ps
worst hold slack, FF                -8.7 ps                     +11.2 ps
hold endpoints under the margin     1,195                       0 below zero
worst hold endpoint                 ``u_core.u_sequencer.``     ``u_load.tag_head[0]``
                                    ``in_rd_addr[23]``          (+11.2 ps)
slew, capacitance, fanout misses    0                           0
logic cells                         75,926                      78,712
SLVT share                          9.7%                        9.4%
router violations, antennas         0                           0
==================================  ==========================  ==========================

The change list (``reports/8_eco.changes.rpt``) holds 2,786 added hold
buffers, 43 resized cells (hold buffers from BUFx2 to BUFx4 among them) and
145 cells of unchanged size that moved (51 buffers, 43 inverters, 23 scan
flops and 28 other gates). The stage locks the unchanged cells around
legalization, so these moves were made during the repair itself. They were
not traced further. No macro, pin or row moved. Every net on a changed cell
was unrouted and routed again, and the other nets kept their wires.

What was not checked
--------------------

The repaired database went on to no finish stage and no sign-off run, so its
slack rests on the router's extraction only. On the release layouts of both
levels the ECO stage finds no violation and passes the routed database
through unchanged (run r036).
