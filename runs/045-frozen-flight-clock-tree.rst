.. ------------------------------------------------------------------------------
.. 045-frozen-flight-clock-tree.rst   Runs 045 and 046, whole pass with the frozen flight tree
.. ------------------------------------------------------------------------------

=====================================================================================
Runs 045 and 046: whole pass with the flight clock tree frozen, and the slew guard
=====================================================================================

1 Changes
=========

Run 045 is a whole pass from synthesis at 8 threads on commit 96b046b. It follows two faults and the
open slew miss of run 043.

Lane copy assertion (``cdm_corr``, commit 7367b6c). Lanes 1 to 7 compare their copies ``half_q`` and
``first_q`` with ``acc_half_q`` and ``acc_first_q``. None of them has a reset, and the assertion was
checked at every correlator edge, so the first edge after power-up compared power-up values. It is now
checked only while ``acc_valid_q`` is high, which is when the lanes use the copies. The synthesized
netlist is byte-identical to that of commit 98027a8 (``1_synth.v``, sha256 f30a5374), so the change
reaches no layout stage. ``make random-start`` runs the testbench's ``stale_start`` case from eight
random power-up states with both resets at their minimum lengths and passes. ``make random-start-bad``
restores the old assertion, and every seed fails on it (8 of 8).

Frozen clock tree in the flight post-route stage (commit 464bd64). The flight ECO runs the base
post-route stage on its own route. Nothing in that stage skipped the clock skew trim for the flight.
The trim puts a clkbuf_4 into a leaf clock net whenever a register's clock leads the latest sink by
more than its limit, and run 044's base ended 2 ps inside the ``clk`` limit. With
``POST_CLOCK_FROZEN=1``, which the flight recipe sets, the stage skips the trim and its ``trim_data``
buffers and gives no clock pin a diode. It also compares every clock net's pins and every clock
driver's master, place and orientation with the start after the trim, after the repairs and at the
end, and stops on any difference. The flight clean-up stage gives clock pins no diodes either.
``make flight-clock-bad`` adds a clkbuf_4 ahead of one register's clock pin in that stage
(``tests/cases/clock_trim_bad.tcl``), which must stop it.

Midway repeater (commit 464bd64). A net whose loads over the slew limit form one cluster more than
800 um from the driver takes a buf_8 halfway along for that cluster. Run 043 left ``net1565`` at 1.531
ns on two clock gates' ``GATE`` pins 1,327 um from their buf_16. Run 045's route has no such net.

Route stop DRT-0206 (commit 937abff). When the post-route stage's route stops with DRT-0206, as the
flight route of run 042a did, the stage writes its database with the changed nets unwired. The
clean-up stage's new session then checks the database and routes those nets.

2 Run 045
=========

Synthesis, the floorplan, placement, the clock tree and the global-route stage gave the figures of
run 042 (setup +0.389 ns after the tree, +0.067 ns after the global-route stage's repair, 153,701
cells). The detailed route did not. It ended clean at the 13th iteration (49.0 min), where run 042's
took 18, and the route stage gave setup +0.630 ns and hold +0.076 ns at ff, with 39 antenna nets.
Synthesis to GDS took 2 h 34 min at 8 threads.

The post-route stage trimmed 13 ``clk`` registers and ``u_rst_ring.stage_q[0]`` with 10 clkbuf_4 cells,
and that register's ``SCD`` input with one more (run 044: 12 and 1 with 9). It also buffered ``dout1[29]`` of bank 5
(27.70 fF on the route) and gave 4 logic gates at their largest size a buf_16 beside them. It ended
with 0 slew and 0 capacitance misses on its own extraction, setup +0.625 ns and hold +0.034 ns at ff
(23.2 min). The clean-up stage left no antenna net and no router violation (14.4 min).

Its sign-off (``signoff run signoff/cdm.toml --record -j 6``, 45 min, beside the flight ECO and the
project checks) gave::

    SIGNOFF OPEN cdm (not signed off): 28 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults, record

``electrical`` failed on three pins at ss in both modes, ``u_template.count_q[2]``, ``[5]`` and ``[6]``
``RESET_B`` at 1.506 to 1.508 ns against 1.5 ns. Their net, ``net7969``, runs about 1,800 um from its
buf_16 ``wire7978``. The stage's own extraction had put them at 1.476 ns, so the stage did not see
them. The verdict is OPEN, not FAIL, only because a pending row stood for ``electrical``.

====================================  ==================================  =============================
Figure                                Run 045 sign-off                    Run 044 sign-off
====================================  ==================================  =============================
Setup at ss, func                     +0.612 ns                           +0.553 ns
Hold at ss, tt and ff                 +0.280, +0.067, +0.034 ns           +0.066 ns (worst)
Slew misses at ss, each mode          3 (1.508 ns)                        7 (2.063 ns)
Capacitance misses                    0                                   3
Nets over the antenna rule            0                                   0
Clock slew at registers, tt           119.1 ps                            117.9 ps
Port register clock skew, clk, ss     0.340 ns                            0.366 ns
Static IR drop, VGND                  0.383%                              0.38%
====================================  ==================================  =============================

The project checks ran on run 045's final database, beside the sign-off and one after another, and
each passed, each bad input failing as it should: scan shift (9,820 flops on 8 chains), the reset
checks, the random-start runs, the clock report, utilization (45.3% at the floorplan), idle power
(8.78%, 4.8534 of 55.2488 mW) and its breakdown, and the base hand-off views
(``check_views: build/handoff/base, 12 views, PASS``). The clock report gave:

=========  =======================  =======================
Corner     clk insertion, skew      ring_clk insertion, skew
=========  =======================  =======================
ss         3.453, 0.646 ns          2.802, 0.569 ns
tt         1.921, 0.381 ns          1.587, 0.342 ns
ff         1.248, 0.232 ns          1.034, 0.197 ns
=========  =======================  =======================

3 Slew guard (run 046)
======================

The three pins lay within 2.4% of the limit on the stage's own extraction and 0.5% over it on
sign-off's. The post-route stage now looks for pins over 95% of the limit on the route's extraction
(``slew_guard``), so that such a net reaches the repair: on run 045's post-route database this names
``net7969``, whose loads over the guard lie in one cluster at ``u_template``, the port net
``ring_shift``, and one gate output at 1.43 ns. Run 046 took run 045's build up to the route stage
and ran the post-route stage, the clean-up stage, the final stage and GDS again at 8 threads with this
change.

The post-route stage gave ``net7969``'s three far loads a buf_8 halfway along and ``_047049_``'s
xor2_4 a buf_16 beside it, besides the repairs of run 045, and ended with 0 slew and 0 capacitance
misses, setup +0.625 ns and hold +0.072 ns at ff on its own extraction (23.1 min). The clean-up stage
left no antenna net and no router violation (14.8 min), and both checking sessions found no marker.
Post-route stage to GDS took 41 min.

Its sign-off (``signoff run signoff/cdm.toml --record -j 8``, 47 min, in a clone of the checkout
beside the flight sign-off of run 045a) gave::

    SIGNOFF PASS cdm: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The clone lay outside the project's usual folder, so ``lock`` found no locked limits to compare there;
run 045's sign-off, in the checkout, compared them and passed. A first start of this sign-off was
stopped by mistake with the flight ECO of run 046, which shared its process group (section 5).

====================================  ==================================  =============================
Figure                                Run 046 sign-off                    Run 045 sign-off
====================================  ==================================  =============================
Setup at ss, func and shift           +0.612, +7.002 ns                   +0.612, +7.896 ns
Hold at ss, tt and ff                 +0.405, +0.134, +0.073 ns           +0.280, +0.067, +0.034 ns
Slew and capacitance misses           0 and 0                             3 (1.508 ns) and 0
Nets over the antenna rule            0                                   0
Clock slew at registers, tt           119.1 ps                            119.1 ps
Port register clock skew, clk, ss     0.340 ns                            0.340 ns
Static IR drop, VGND                  0.383%                              0.383%
Idle power, standard cells            8.78%                               8.78%
====================================  ==================================  =============================

The project checks ran on run 046's final database in the clone and each passed, each bad input
failing as it should: scan shift (9,820 flops on 8 chains), the reset checks, the random-start runs,
the clock report (clk 3.455, 1.923 and 1.248 ns of insertion and 0.648, 0.383 and 0.232 ns of skew at
ss, tt and ff; ring_clk 2.680, 1.521 and 0.995 ns and 0.447, 0.275 and 0.158 ns), utilization, idle
power and its breakdown, and the base hand-off views (12 views, PASS).

4 Flight ECO on run 045's final database (run 045a)
===================================================

``make flight-gds`` ran in the checkout at 8 threads on run 045's final database (commit 96b046b, before
the slew guard). The ECO and its whole reroute ended clean (cells added 385, resized 430, moved 246;
61.7 min). The post-route stage under the flight constraints logged::

    post_route: clock tree frozen, no clock skew trim
    post_route: clock tree unchanged after the trim (3870 clock nets and drivers)
    post_route: clock tree unchanged after repair (3870 clock nets and drivers)
    post_route: clock tree unchanged at the end (3870 clock nets and drivers)

It buffered 22 ``u_windows`` ``dout1`` nets, which the whole reroute had taken up to 104.6 fF, upsized
65 drivers and added 138 cells. Its route of 426 nets stopped with DRT-1231 on
``u_matcher.window_q[3]`` ``RESET_B``, so it left them to the clean-up stage (9.8 min). The clean-up
stage routed the 581 nets without a wire and 16 marked nets in one bounded pass of 12 iterations,
which went from 9,352 violations to 68 (51 shorts and 17 spacing, most on met1 and met2 between x 300
and 450 um and y 1,550 and 1,650 um), and so ran no antenna round: 663 nets stayed over the antenna
rule (31.2 min). On the ECO's own extraction hold was +0.336, +0.114 and +0.039 ns at ss, tt and ff
and the worst transition 1.448 ns, with 64 pins over 1.0 ns (run 041a: 424).

The flight checks: hold-buffer area 0.24% (pass), moved cells 0.29% of the standard cells and no macro
(pass), core transition 1.448 ns against 1.0 ns (fail), each bad input failing as it should.
``flight-clock-bad`` passed its damaged stage at its first run, because the damage script matched only
non-scan flip-flops, of which the netlist has none, and added nothing; the target failed on that, as
it should. With the damage on the first flip-flop of any kind on a clock net (commit 27784db), the
stage stopped after the trim step with ``the frozen clock tree changed after the trim (3)``, and the
target passed.

Its sign-off (``signoff run signoff/cdm_flight.toml --record -j 6``) ran beside run 046's sign-off and
the project checks, and the system's out-of-memory handler stopped it (13 GB resident) after 12 checks,
with no verdict. Those checks gave::

    PASS  lock, design, size, bench, structure, coverage, equiv, crossings, grid, frozen, gatesim
    OPEN  antenna      0 of 1 items passed: 663 nets break an antenna rule

``frozen`` (logic, clock tree, pins and outline against run 045's final database) passed. The timing,
electrical, routing, DRC, LVS and ``rtl`` checks did not run.

5 Not run, and open
===================

- The flight revision is not signed off (section 4), and run 045a's flight sign-off gave no verdict.
  It must run again, alone or with less beside it. The clean-up stage's bounded route after a
  deferred post-route route did not converge, and the 68 violations were not diagnosed further.
- No flight ECO ran on run 046's final database. One was started in the clone and stopped after 16
  minutes, in its whole reroute, to free the cores for the base sign-off, since it could not have
  reached sign-off within the session; the stop also ended that base sign-off's first start, which
  was started again.
- The random-start runs are a project check and CI step, not a run of ``design.json``'s bench, so
  sign-off's bench, gate-level runs and mutants do not run the ``stale_start`` case. The testbench
  makes both reset pins fall once, with ``test_mode`` high, before the first clock edge of that case,
  because a reset held low from time zero gives the simulator no falling edge.
- The midway repeater did not act in runs 045 and 046 on ``net1565``'s kind of net (no such net in
  this route); it acted on ``net7969`` through the slew guard.
