.. ------------------------------------------------------------------------------
.. 046a-flight-eco-on-046.rst   Run 046's sign-off in the checkout, and the flight ECO on its database
.. ------------------------------------------------------------------------------

=====================================================================================
Run 046a: the flight ECO on run 046's final database, with a second post-route round
=====================================================================================

1 Base sign-off in the checkout
===============================

Run 046's final database (commit f6b26f1's files, unchanged in the flow since) was copied into the
checkout's build folder, where every stage's stamp matched, and signed off there
(``signoff run signoff/cdm.toml --record -j 6``, 49 min, beside the flight ECO)::

    SIGNOFF PASS cdm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``lock`` compared the locked limits and passed, which the run in the clone could not do. Every figure
that the command records was the same as in the clone (``runs/signoff.csv`` unchanged: setup +0.612 ns,
hold +0.073 ns). The project checks ran again on the same database in the checkout, one after another,
and each passed, each bad input failing as it should: scan shift and its bad input, the three reset
checks, the random-start runs and their bad input, the clock report and its bad input, utilization,
idle power and its breakdown with their bad inputs, and the base hand-off views and their bad input.

2 Flight ECO (run 046a)
=======================

``make flight`` ran in the checkout at 8 threads on run 046's final database. The files that ran are
those of commit 8d2d189, whose ``eco/flight.tcl`` is that of a22cb66: the ECO session started on
441cea3's files, whose ECO is the same; both clean-up sessions ran with the route bound of 40 (6c08031),
and the second with the guard of 8d2d189 as well, which changes nothing that the first session wrote.

ECO and whole reroute (67.4 min). Before the ECO: setup +0.625 ns at ss, hold +0.376, +0.113 and +0.052
ns at ss, tt and ff, worst transition 1.476 ns with 3,957 pins over the flight's 1.0 ns. The ECO added
379 cells, resized 430 and moved 246, routed 94,237 signal nets again and ended with no router
violation after at most 40 iterations, but with 653 nets over the antenna rule, since every signal net
had new wires.

Post-route stage (13.7 min). Clock tree frozen and unchanged at each of its checks. It buffered 22
``u_windows`` ``dout1`` nets, found 272 pins over the slew limit on 94 nets after ``repair_design``,
upsized 100 drivers, added 210 cells, resized 73 and moved 44. Its route of 444 nets went 9,046, 1,991
and 1,700 violations in its first three iterations and stopped with DRT-0206 in the fourth, so the
stage left the nets to the clean-up session and ran no antenna step.

Clean-up session (50.3 min). 615 checker markers, 170 nets unwired, and 170 nets without a wire in all;
its route ended clean after 12 of its 40 iterations (3,858 violations to 0, 24.4 min). The first diode
round put 2,183 diodes on 652 nets, and its route went 12,170, 3,020 and 2,496 and stopped with
DRT-0206 in the fourth iteration; the database before it stood. The antenna buffer step that followed in
the same session kept 246 violations through all 40 iterations and wrote nothing (about 20 minutes;
commit 8d2d189 now skips that step after a round that is not kept).

Second round (commit 6c08031). The post-route stage's route had stopped, so make ran the stage again on
the clean-up session's route and its own extraction (23.1 min): 45 pins over the slew limit on 13 nets,
14 drivers upsized, 23 cells added, 8 resized and 5 moved, and a route of 51 nets that ended clean. Its
antenna step put a buf_8 beside 413 of 868 pins over the rule and 499 diodes on 314 nets, and that route
went 13,068, 3,613 and 2,986 and stopped with DRT-0206, so its nets went to the second clean-up session
(38.9 min): 705 markers and 201 nets, routed clean after 12 iterations (19.2 min); diode rounds of 91
diodes on 52 nets and 13 on 9 nets, each routed clean; then 4 antenna buffers. One net stayed over the
rule: ``clk_match_tap4_net`` at ``clk_delay_93/A``, a met4 side-area ratio of 576 against 400, which the
frozen tree may not take a diode on.

The final session (``eco/flight_final.tcl``) gave, on the ECO's own extraction:

====================================  ==================================  =============================
Figure                                Run 046a                            Run 045a
====================================  ==================================  =============================
Setup at ss                           +0.590 ns                           +0.655 ns
Hold at ss, tt and ff                 +0.353, +0.132, +0.052 ns           +0.336, +0.114, +0.039 ns
Worst transition, pins over 1.0 ns    1.319 ns, 21                        1.448 ns, 64
Router violations                     0                                   68
Nets over the antenna rule            1                                   663
====================================  ==================================  =============================

The 21 pins lie on a few nets: ``slew_load10336/A`` at 1.319 ns and ``slew_load10337/A`` at 1.04 ns
(one net's two loads), a net with an antenna buffer and two new diodes at 1.09 ns, and base diodes
``adiode_r1_2853`` to ``2868`` with ``sram_in459`` and ``sram_in117`` at 1.03 ns. The diodes and buffers of
the second clean-up session came after the last repair, so nothing timed them.

The ECO took 3 h 19 min from the copy of the base to the flight database, most of it in the two
clean-up sessions and the routes that stopped with DRT-0206.

3 Flight sign-off
=================

``make flight-gds`` streamed the GDS, and ``signoff run signoff/cdm_flight.toml --record -j 6`` ran in the
checkout with only the flight checks and run 046b beside it (48 min, no memory stop; the check lines
are in ``runs/046a-flight-signoff.txt``)::

    SIGNOFF FAIL cdm_flight (not signed off): 24 passed; failed: routing, lvs, parasitics, clocks; open: antenna, electrical

- ``frozen`` passed (4 of 4: logic, clock tree, pins and outline against run 046's final database), as
  did timing (``slack``, ``corners``, ``exceptions``, ``constrained``, ``sdc``: setup +0.581 ns, hold
  +0.046 ns), DRC, ``rtl``, ``equiv``, ``gatesim``, power, IR drop and the rest.
- ``routing``, ``lvs`` and ``parasitics`` failed on the same five clock nets, each cut off from its
  driver's output on li1: ``clk_match_share0_s1_net``, ``clk_corr_tap38_net``, ``clk_corr_tap45_r0_net``,
  ``clk_match_tap4_net`` and ``clk_proj_tap17_net`` (each in two pieces, the smaller holding the driver's
  ``X`` pin). The flight ECO never unwires a clock net. The extraction of the ECO's route
  (``route_ss_100C_1v60.spef``) connects two pins on each of ``clk_corr_tap38_net``, ``clk_corr_tap45_r0_net``
  and ``clk_proj_tap17_net``; the extraction that the post-route stage wrote after its stopped route, and
  every later one, connects one. The post-route stage writes its session's database after a route that
  stops, and that route had ripped up wires of nets outside those it was asked to route. The other two
  nets' pin counts did not change, so where they opened was not found.
- ``antenna`` is open on one net, ``clk_match_tap4_net`` at ``clk_delay_93/A``: with its driver cut off,
  the met4 wire has no diffusion behind it.
- ``electrical`` is open on 23 pins in each mode at ss, worst ``slew_load10336/A`` at 1.321 ns.
- ``clocks`` failed only because the pending row for clock slew at registers (run 041a) no longer had
  anything to cover: clock slew at registers passed.

The flight checks ran beside it: hold-buffer area 0.28% (258 buffers, 2,582.5 um2, against 8%), moved
cells 0.29% of the standard cells (292 of 100,575) and no macro, each with its bad input failing as it
should, and ``flight-clock-bad`` stopped on the added clock buffer as it should. ``flight-transition``
failed (1.319 ns against 1.0 ns, 21 pins) and its bad input failed as it should. The flight hand-off
views (``make views-flight``) failed on the three SPEF files, where the same five nets are partly
annotated; the other nine views passed.

4 Diode rounds in the ECO's session (run 046b, a trial)
=======================================================

Every route that stopped with DRT-0206 (the post-route stage's, the first clean-up session's diode
round, the second post-route stage's antenna step) ran in a session that had read a routed database
and then changed a few hundred nets or more, and each stopped in its fourth iteration. The route
stage's diode rounds, which run in the session of its own route, put 3,451 diodes on 813 nets in run
045 and routed clean. Commit 6d40e92 puts the same rounds into the ECO's session after its whole
reroute, with no diode on a clock pin, so that the post-route stage times the nets with their diodes.

Run 046b is that commit's ``make flight`` in a clone of the checkout on the same base database, beside
run 046a's sign-off. The whole reroute ended clean as in run 046a (52.5 min of detailed route). The
first diode round put 2,173 diodes on 662 nets, and its route went 11,420, 3,041, 2,631, 321 and 81
violations in its first five iterations, past the point where the other sessions stopped, and ended
clean; 127 nets were left over the rule. The second round put diodes on 126 nets and also routed clean,
leaving 60 nets, among them ``clk_match_tap4_net`` at ``clk_delay_93/A`` (576 against 400), which is over
the rule already after the whole reroute. The ECO took 90.4 min. Its post-route stage, with 307 pins over
the slew limit on 97 nets after ``repair_design``, 104 drivers upsized and 254 cells added, rerouted 500
nets, and that route went 10,120, 2,177 and 1,772 violations and stopped with DRT-0206 in its fourth
iteration, as run 046a's did. The diode rounds in the ECO's session therefore do not keep the
post-route stage's route from stopping. Its clean-up session routed the 178 marked and unwired nets
clean, and was in its first diode round when the run was stopped to end the session; run 046b has no
flight database and no sign-off.

5 Not run, and open
===================

- The flight revision is not signed off: run 046a's flight sign-off failed on five open clock nets
  (routing, LVS, parasitics), with 23 pins over the transition limit and one antenna net open.
- A stage whose route stops writes the database of its session (``flow/post_route.tcl``), which can hold
  wires that the stopped route ripped up. The next step is for such a stage to write the database from
  before its route, with the nets to route unwired, and to time nothing on the stopped session. That
  file is the base flow's post-route stage as well, so the change was not made in this session, whose
  base database is signed off.
- Why the router stops with DRT-0206 in a session that read its database was not found. It stopped in
  the fourth iteration every time: the post-route stages' routes of 444 and 500 nets (runs 046a and
  046b), the first clean-up session's diode round on 652 nets and the second post-route stage's
  antenna step (413 buffers and diodes on 314 nets). The clean-up sessions' routes of 170 and 201 nets
  did not stop, nor did run 046b's diode rounds in the session of the ECO's route.
- The flight's transition misses come from diodes and buffers added after the last repair; no stage
  repairs after the clean-up session's antenna steps.
- The flight hand-off views fail on the open nets.
