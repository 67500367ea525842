.. ------------------------------------------------------------------------------
.. 041-scheduler-insertion-stage.rst   Run 041, scheduler RTL change to sign-off
.. ------------------------------------------------------------------------------

=====================================================================
Run 041: scheduler insertion stage and one-hot head, to sign-off
=====================================================================

1 Change
========

Every setup miss at run 039's and run 040's sign-offs ended in the scheduler's list. Two path groups
reached it through long buffer trees, as the routed report of run 039 shows::

    u_projector.y0_q[4]  -> u_sched.entry_y0_q[10][5]   -0.4674 ns   8 buffers, 4.32 -> 9.82 ns
    u_sched.offered_q[0] -> u_sched.win_y0_q[3]         -0.5292 ns   13 buffers, 4.76 -> 12.22 ns

The list's registers span x 151 to 1,090 um on run 040's final database, so one register cannot reach
its 576 compare inputs, or a 480-input select, within the period. Commit b456e29 registers the listed
window inside the scheduler, with one y0 copy for each group of eight entries, and reads the head
through a one-hot copy of the offer count (specification, section 5.2; review findings S-R1 to S-R4).
The bench (13 runs), coverage and mutants passed on it before the run, with the same window time of
257 cycles.

Two flow changes went in during the run. Commit 82ac756 gives a logic gate that is already at its
largest size, on a net that the post-route stage leaves over the slew limit, a buf_16 beside it
(2 nets in this run). Commit 687c056 runs the clean-up stage again in a new session when its route
stops with DRT-1231: the first attempt stopped on ``u_ring.config_q[56]`` RESET_B, whose net the
post-route stage had already routed again after the same stop.

Run 041 ran every stage from synthesis at 8 threads on commit b456e29 up to the route stage, the
post-route stage on 82ac756 and the clean-up, final stage and GDS on 687c056, whose files rebuild the
whole run. The synthesis to GDS took 2 h 38 min, the failed clean-up attempt included.

2 Stages
========

Table 1 gives the stage figures at ss with the built tree, against run 040.

=====================================  ======================  ======================
Figure                                 Run 040                 Run 041
=====================================  ======================  ======================
Synthesized cells                      83,974                  83,665
Setup after the tree                   +0.433 ns               +0.478 ns
Scheduler's worst path after the tree  +1.590 ns (insertion)   +3.009 ns (head to xw)
Global-route stage, setup (TNS)        +0.125 ns               -0.429 (-1.013) ns
Detailed route                         0 after 14 iterations   0 after 17 iterations
                                       (62.2 min, 6 threads)   (46.6 min, 8 threads)
Antenna nets after the route stage     53                      48
Route stage, setup at ss               -0.633 ns               +0.388 ns
Post-route stage, setup at ss          -0.332 ns               +0.398 ns
Post-route stage, hold at ff           +0.068 ns               -0.013 ns
Post-route stage, slew and capacitance 26 and 4                22 and 1
Clean-up stage                         0 rerouted, 17 antenna  restart after DRT-1231,
                                                               0 violations, 21 antenna
=====================================  ======================  ======================

The post-route stage stopped once with DRT-1231 on ``u_ring.config_q[56]`` RESET_B, took that net's
wire off and routed again in the same session, which then kept 517 violations from the 6th to the
40th iteration on wires that the database does not hold, as in run 036. The clean-up stage's checker
found no marker above li1 but on four clock nets, whose wires it took off; its route stopped on the
same pin, and the new session from 5_4_restart.odb routed clean, with one antenna round kept. Both
checking sessions found no marker above li1.

3 Sign-off
==========

Sign-off ran on run 041's final database (``signoff run signoff/cdm.toml --record -j 6``, 33 minutes),
beside the project's checks. It gave::

    SIGNOFF FAIL cdm (not signed off): 24 passed; failed: slack, clocks; open: antenna, electrical

``slack`` fails only on its pending row, under which nothing now fails: setup is met at ss in both
modes (+0.341 ns) and hold at every corner (+0.070 ns). ``rtl`` passed, with 79 of 30,686 compare
points resting on random cycles, against its ``tool:`` row. Table 2 gives the figures against run
040's sign-off.

=====================================  ======================  ======================
Figure                                 Run 040                 Run 041
=====================================  ======================  ======================
Setup at ss (endpoints below zero)     -0.349 ns (3)           +0.341 ns (0)
Hold, worst corner                     +0.069 ns               +0.070 ns
Slew misses at ss, each mode           27                      33
Capacitance misses at ss               4                       1
Nets over the antenna rule             17                      21
Clock slew at registers, tt            passes                  179 ps on 9 pins (150)
clk insertion and skew at ss           3.456, 0.673 ns         3.546, 0.662 ns
clk insertion and skew at tt           1.919, 0.389 ns         1.963, 0.386 ns
clk insertion and skew at ff           1.269, 0.256 ns         1.287, 0.246 ns
ring_clk insertion and skew at ss      2.641, 0.513 ns         2.574, 0.338 ns
Idle power, standard cells             9.39%                   8.80% (4.827 of 54.861 mW)
Utilization, final                     51.3%                   51.2%
rtl                                    fails (tool:)           passes
Routing, DRC, LVS                      pass                    pass
=====================================  ======================  ======================

The clock report misses insertion at ss by 46 ps (``clock_report: FAIL (1 items)``). Its latest sink,
``u_sched.rows_free_below_q[8]``, hangs on ``clk_sched_tap9``, behind ``clk_sched_share0`` (0.705 ns
cell and 0.158 ns wire into 25 pins) and two delay cells of the tree's balancing (``clk_delay_191`` and
``clk_delay_192``, 0.494 ns at ss), which the tree builder set from estimated wires. The scheduler now
has 1,606 clock sinks in sign-off's count, 144 more than in run 040. The clock slew misses lie on two leaf nets whose sinks
the placer pulled apart: ``clknet_1_1__leaf_clk_match_tap8_net`` drives six ``u_matcher.rd_q``
registers at x 2,259 to 2,319 um and ``u_matcher.rd_q[0]`` at x 1,744 um (179 ps at tt), and
``clknet_1_0__leaf_clk_corr_tap25_net`` drives two groups of ``u_corr.slot_y0_q`` registers 590 um
apart (168 ps), each from one clkbuf_16 between them. The worst slew
is 1.929 ns at ``u_strip.g_bank[3].u_ram.u_macro/din0[20]``. Scan shift, the reset checks,
utilization, idle power and its breakdown passed, each with its bad input failing as it should.

4 Flight trial on run 040
=========================

The flight ECO ran on run 040's final database (run 040a, commits a4d5dff and 51f9153 on 21b5f06, 6
threads), with the repairs timing changed nets on Steiner estimates, the clock legs kept in the whole
reroute and the reroute as the default. Table 3 gives its figures against run 038e, the trial on run
038c.

=====================================  ======================  ======================
Figure                                 Run 038e                Run 040a
=====================================  ======================  ======================
Cells added, resized, moved            405, 658, 351           419, 566, 307
Hold buffers, share of cell area       0.40%                   0.21% (none added)
First route                            0 after 14 iterations   0 after 22 iterations
                                       (80.2 min with ECO)     (63.8 min with ECO)
Antenna rounds kept                    2 (51 nets left)        0 (765 nets left)
Worst transition at ss (1.0 ns)        9.888 ns, 2,725 pins    3.182 ns, 1,036 pins
Setup at ss, flight sign-off           -5.352 ns               -0.224 ns (8 endpoints)
Hold, flight sign-off (60 ps)          -0.942 ns               +0.039 ns
Open clock legs                        8                       0
=====================================  ======================  ======================

Its flight sign-off gave ``SIGNOFF FAIL cdm_flight (not signed off): 20 passed; failed: routing, drc,
lvs, parasitics, clocks; open: rtl, antenna, slack, electrical``. Routing, DRC, LVS, parasitics and
clocks fail only on their pending rows, under which nothing now fails, and ``frozen`` passes. The
global-route stage's jumper repair, added after the reroute, found 1,828 violations in each of its
five iterations and changed nothing, since the kept clock wires make the router's source a detailed
route. The first diode round left 6 router violations and was not kept, so 765 nets stay over the
rule. The transition still misses at 1,155 pins at ss, since the reroute gives the repaired nets wires
that the Steiner estimate does not foresee, and 25 capacitance misses include ``u_windows`` dout1
loads of up to 101.9 fF against 27.56 fF. The ECO moved 307 standard cells (about 0.3%) and no macro; the moved-cell check did not run, since make stopped at the failing transition check.

5 Flight ECO on run 041
=======================

``make flight-gds`` ran the flight ECO on run 041's final database with the committed settings (run
041a, commit 687c056's scripts, 8 threads, 49 minutes to the flight GDS). Table 4 gives its figures
against run 040a.

=====================================  ======================  ======================
Figure                                 Run 040a                Run 041a
=====================================  ======================  ======================
Before the ECO, setup at ss            -0.332 ns               +0.394 ns
Before the ECO, hold at ss, tt, ff     +0.346, +0.124, +0.048  +0.388, +0.140, +0.053
(60 ps)                                ns                      ns
Before the ECO, worst transition       1.791 ns, 5,533 pins    1.920 ns, 4,435 pins
(1.0 ns)
Cells added, resized, moved            419, 566, 307           404, 469, 288
First route                            0 after 22 iterations   0 after 11 iterations
Antenna rounds kept                    0 (765 nets left)       0 (645 nets left)
After the ECO, setup at ss             -0.185 ns               +0.514 ns
After the ECO, hold at ss, tt, ff      +0.320, +0.097, +0.042  +0.388, +0.135, +0.050
(60 ps)                                ns                      ns
After the ECO, worst transition        3.182 ns, 1,036 pins    1.832 ns, 424 pins
Hold buffers, share of cell area       0.21%                   0.25% (none added)
Standard cells moved, macros moved     about 0.3%, 0           0.29%, 0
=====================================  ======================  ======================

The figures after the ECO come from its own extraction. The clean-up session's first antenna round
stopped with DRT-1231 and was not kept, so 645 nets stay over the rule. The project's flight checks
gave ``hold_buffer_area: flight ... 0.25% (limit 8.0%) PASS``, ``core_transition: flight worst 1.832
ns (limit 1.000 ns), 424 pins over the SDC limit FAIL`` and ``cells_moved: standard cells 288 of
100414 moved, 0.29% (limit 2.0%) PASS``, and each bad input failed as it should.

The flight sign-off on run 041a (``signoff run signoff/cdm_flight.toml --record -j 10``, 35 minutes)
gave ``SIGNOFF FAIL cdm_flight (not signed off): 21 passed; failed: routing, drc, lvs, parasitics,
slack; open: antenna, clocks, electrical``. Routing, DRC, LVS, parasitics and slack failed only on
pending rows under which nothing fails, so they pass: setup +0.529 ns at ss and hold +0.048 ns with
60 ps at every corner. ``frozen`` and ``rtl`` pass. Open: 645 antenna nets, 445 transition misses at
ss (worst 1.857 ns) and 24 capacitance misses, among them ``u_windows`` dout1 loads of up to 131.4 fF,
and the clock slew at tt (204 ps on 15 pins, worst at ``u_matcher.rd_q[0]`` as at the base level).

6 Not run, and open
===================

- The clock tree's insertion at ss (46 ps over) and the clock slew at two leaf nets. Both come from
  the tree built for the changed scheduler and were not mended by an ECO in this run.
- The flight views of run 041a.
- A post-route repair of transition on extracted parasitics in the flight ECO, jumpers that work with
  the kept clock wires, and the dout1 capture distance after the reroute.
- An assertion that holds the scheduler's eight y0 copies equal (S-R3).
