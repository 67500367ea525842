.. ------------------------------------------------------------------------------
.. 033-post-route-in-guides.rst  Post-route upsizing inside the guides
.. ------------------------------------------------------------------------------

======================================================================
Run 033: post-route upsizing inside the guides, and a route of run 030
======================================================================

Runs 030 and 032 ran a global route after the post-route repair, and neither detailed route converged.
The antenna rounds of the route stage, which add cells with every other cell locked and route their nets
again inside the old guides, did converge. Commit 6631fc7 made the post-route stage work the same way:
upsizing and pin swaps for setup only (no new net), the global router's incremental start only for its
callbacks, and the changed nets routed again inside their guides with no global route. ``make post`` ran
it on run 030's route database, in the same clone, at 5 threads.

1 Results
=========

The repair was that of run 032: 54 cells upsized and 2 pin swaps for 81 endpoints, 38 cells with a new
master at the end and 23 moved by legalization. Every net to route kept its guides. The router stopped
once with DRT-1231 on ``u_ring.status_copy_q[33]`` RESET_B, took that net's wire off and went on:

::

    5,374 / 3,512 / 3,311 / 2,349 / 2,205 / 2,156 / 2,088 / 2,027 violations

It was stopped after eight iterations, falling by 3% an iteration.

2 A route of the unchanged database
===================================

To find where the violations come from, the detailed router ran one iteration on run 030's route
database in a new session with nothing changed (10 threads). It stopped with DRT-1231 on the same pin,
and after that net's wire was taken off it reported 378 violations:

::

    376 violation type: Metal Spacing      (met3, one net each, all of them clock nets)
      2 violation type: Short

The most are on ``clk_intake_tap40_r0_net`` (25), ``clk_intake_tap50_net`` (22) and ``clk_free_tap10_net``
(22), the legs that carry the 0.6 um ``clock_trunk`` rule on met3. With the rule taken off all 187 nets
that carry it, the count was the same (378). At the marker of ``clk_sched_tap7_net`` near (1084.3, 713.5)
um, the database holds three 0.6 um met3 segments that meet in jogs of 0.23 and 0.17 um, between
(1084.22, 712.98) and (1084.45, 713.66) um, where the net reaches down to one of its antenna diodes.

The route stage's antenna rounds put 2,732 of their 7,011 diodes on 137 of the 187 nets with the wide
rule, whose wires they then took off and routed again. Of the 70 nets with markers, 67 carry the rule and
59 of those have diodes.

To separate the diodes from the legs, the route stage ran again on run 030's global-route database with
no antenna round (``FLOW_ANTENNA_ROUNDS=0``, 10 threads, run 035). Its detailed route repeated run 030's
exactly (136,723 to 0 violations in 20 iterations, 98.9 min beside other work), with 990 nets over the
antenna rule, setup -0.979 ns and hold -0.033 ns on its extraction. One iteration of the router on that
database in a new session stopped with DRT-1231 on the same RESET_B pin and then reported 246 markers, 245
of them met3 spacing on clock nets (55 nets, the most on ``clk_status_tap4_net``). The markers therefore
come from the wide-rule clock legs as the first route leaves them, and the diode rounds add to them
(378 against 246) without causing them. The route stage ended these nets with no violation in its
own session, and sign-off's DRC deck passes the GDS, so the violations are the router's reading of the
written database in a new session. Every later route of this database therefore starts from them: the
post-route stage (runs 030, 032 and 033) and the flight ECO (run 034).

3 Not run
=========

No database of the post-route stage was written and no timing was measured after its route. Why a new
session reads the wide clock wires as spacing violations, and why RESET_B of ``u_ring.status_copy_q[33]`` has no access point
there, were not found. The final stage reads the route stage's database.
