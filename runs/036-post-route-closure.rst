.. ------------------------------------------------------------------------------
.. 036-post-route-closure.rst   Whole pass with the met3 clock legs at default width and post-route repair
.. ------------------------------------------------------------------------------

==========================================================================
Run 036: whole pass with narrow met3 clock legs and a post-route repair
==========================================================================

Run 036 took a clean clone through every stage at 12 threads, with the RTL of a26a19e (that of run 030),
and signed it off. It tests two changes against run 030:

- The clock tree's trunk rule ``clock_trunk`` keeps met3 at the default 0.3 um and only met4 at 0.6 um
  (commit 1e65f98). A 0.6 um met3 wire does not fit the 0.68 um met3 pitch, and a detailed route of run
  030's clean database in a new session read 376 met3 spacing markers on those legs (runs 033 and 035).
- The post-route stage repairs slew and capacitance, setup (buffering allowed) and hold on extracted
  parasitics, with an incremental global route for the changed nets (commit 954c40a), and a second
  stage checks and routes its database again in a new session before one antenna round (commit 1d52e75).
  The final stage reads that database when its route ends clean, and the route stage's otherwise.

Synthesis to the route stage ran on 1e65f98, the post-route stage on 954c40a, the clean-up stage, the
final stage, GDS and sign-off on 1d52e75. The commits in between change only the post-route stages.

1 Clock tree to route
=====================

Synthesis, placement and the clock tree repeat runs 029 and 030 exactly (83,984 cells after synthesis,
152,176 after the tree, setup +0.433 ns and hold +0.100 ns after the tree), since the trunk rule acts only
on routing. Table 1 gives the later figures at ss_100C_1v60 (setup) and ff_n40C_1v95 (hold).

=======================================  ===============  ===============
Figure                                   Run 030          Run 036
=======================================  ===============  ===============
Global route, before repair              -3.356 ns        -3.249 ns
After the third route (TNS)              -0.155 (-0.476)  -0.235 (-0.732)
Hold after the stage                     -0.020 ns        -0.120 ns
Detailed route, iterations to clean      20 (76.0 min)    14 (42.9 min)
Antenna round 1: nets, diodes            990, 5,260       1,061, 5,794 (24.9 min)
Antenna round 2: nets, diodes            171, 1,751       190, 1,758 (14.4 min)
Nets over the rule after the stage       63               59
Setup on the route's extraction (TNS)    -1.115 (-37.8)   -0.790 (-14.03)
Hold on the route's extraction           -0.050 ns        -0.207 ns
Slew and capacitance misses              139 and 7        146 and 6
Route stage                              147 min          85 min
=======================================  ===============  ===============

The detailed route went 108,858 / 63,598 / 59,485 / 11,768 / 3,386 / 1,451 / 872 / 441 / 165 / 50 / 17 /
5 / 5 / 0, against 20 iterations and 76 minutes with the wide met3 legs.

2 Post-route stage
==================

A trial of the repairs alone on run 030's route, in a scratch folder, chose the setup repair: upsizing
and pin swaps alone (the stage of commit 6631fc7) left 54 endpoints at -0.194 ns against the 0.1 ns margin,
and with buffering allowed the same repair ended at +0.111 ns with one buffer removed and 16 cells upsized.

On the route stage's extraction, ``repair_design`` (10% margin) resized 22 cells and put 15 buffers on 82
nets, ``repair_timing -setup`` (0.1 ns margin) upsized 17 cells and removed 2 buffers, and hold repair
(0.05 ns margin) added 96 buffers: 111 cells added, 39 resized, 2 removed and 18 moved, and 194 nets lost
their wires. Their detailed route stopped first with DRT-1231 on ``u_ring.status_copy_q[33]`` RESET_B, a
pin whose net the stage had not touched, as in every new session on these databases (runs 033 to 035).
The stage took that net's wire off and routed again in the same session. That route reported 9,033, then
4,707, 4,525, 3,407, 3,269 and 3,239 violations, and 3,050 from the 6th to the 40th iteration, each of
those taking seconds. Table 2 gives the stage's figures on its own extraction.

=======================================  ===============  ===============
Figure                                   Route stage      Post-route stage
=======================================  ===============  ===============
Setup at ss (TNS)                        -0.790 (-14.03)  -0.525 (-2.23)
Hold at ss, ff                           -0.478, -0.207   +0.185, +0.051
Slew and capacitance misses              146 and 6        118 and 4
Cells                                    161,034          161,143
=======================================  ===============  ===============

The 3,050 markers are not in the database that the stage wrote. A short that the report gives at met4
(196.27, 871.95) to (196.57, 872.25), between the clock leg ``clk_intake_macro_tap5_r0_net`` and the new
net ``net9314``, has no ``net9314`` wire within 0.4 um in the written DEF, whose met4 wire there runs on
the next track (x 195.50). A new session's route of the written database started from 3 violations (met4
minimum area, all on ``clk_intake_tap37_r0_net``). The router's own checker (``drt::check_drc``) in a new
session found on the route stage's database 247 markers, all on li1 inside cells (225 spacing, 22 NS
metal), and on the post-route database the same 247 and the three met4 minimum-area markers.

3 Clean-up stage
================

A first clean-up stage (commit 64585b3) routed the post-route database again in a new session with its
wires kept. Its route stayed at the three minimum-area markers for three iterations and stopped in the
fourth with DRT-0206 (checkConnectivity) on ``clk_intake_tap37_r0_net``. The stage of commit 1d52e75 runs
the checker first and takes the wires off every net with a marker above li1: here that clock net alone,
whose route then ended clean in its first iteration (4.0 min; the checker afterwards found only the 247
li1 markers in a trial). Its one antenna round put 599 diodes at 89 pins of 80 nets and routed them clean
after 9 iterations (14.0 min), leaving 30 nets over the rule. The stage took 18.7 minutes and the final
stage read its database.

4 Sign-off
==========

Sign-off ran once (``-j 6``, 49 min), beside the project checks, on the final database of commit 1d52e75:

::

    SIGNOFF FAIL cdm (not signed off): 23 passed; failed: clocks; open: rtl, antenna, slack, electrical;
    not applicable: lock, frozen, rebuilt, levels, faults, record

``lock`` had nothing to compare in the clone's folder; CI runs it. Table 3 gives the figures against run 030.

=======================================  =================================  =================================
Figure                                   Run 030                            Run 036
=======================================  =================================  =================================
Setup at ss, func (endpoints, total)     -1.131 ns (76, -38.98 ns)          -0.605 ns (22, -2.71 ns)
Worst setup path                         scheduler's insertion              ``u_frame_ctrl.phase_q[0]`` to
                                                                            the enable of ``u_cg_status``
Hold at ss, tt, ff                       met, -0.062, -0.059 ns             met, -0.079 (7), -0.001 ns (1)
Slew misses at ss, tt (worst)            206, - (2.171 ns)                  153, 51 (2.614 ns)
Capacitance misses (worst)               7 (277.9 fF)                       4 (529.6 fF against 495.3)
Antenna nets                             63                                 30
Routing, DRC and LVS                     pass                               pass
Port registers' clock arrival            passes                             0.556 ns from the mean at ss
                                                                            (limit 0.5; 46 of 209 over)
rtl                                      fails, passes, fails               fails (same 192 registers)
Standard-cell area                       920,378 um2                        924,268 um2
IR drop, VPWR and VGND                   0.50%, 0.50%                       0.51%, 0.50%
=======================================  =================================  =================================

The worst slews are at diodes that the clean-up stage's antenna round put on a net after the post-route
stage had repaired slew. The hold misses are on the scheduler's scan path at tt, a corner the flow does not
repair: the flow repairs hold at ff, where the clock skew is 0.511 ns against 0.882 ns at tt.

5 Project checks
================

==================  ======  =====================================================================
Check               Result  Figures
==================  ======  =====================================================================
clock-report        fail    clk insertion 4.630 ns, skew 1.524 ns at ss; tt 2.586 and 0.882 ns,
                            ff 1.628 and 0.511 ns; ring_clk 2.688 and 0.476 ns at ss
idle-power          pass    9.28% (5.249 of 56.558 mW)
idle-breakdown      pass    ungated tree 2.701 mW, ring_clk domain 1.459 mW, ungated registers
                            0.456 mW, ``u_cg_status`` subtree 0.426 mW
utilization         pass    45.3% at the floorplan, 51.3% final
scan-shift          pass    9,676 flops on 8 traced chains
reset checks        pass    RTL, damaged RTL (fails as it should), synthesized netlist
views-base          pass    12 views written and read back, 12 min
==================  ======  =====================================================================

Each check's bad input failed as it should.

The clock tree got slower than in run 030, although its cells and places are the same. The leg that
sets the insertion, ``clk_sched_tap6``, drives 50 pins with 1,519 um of met4, 1,678 of met3 and 636 of
met2, and 1.21 ns of wire delay at ss, where run 030's drove 34 pins with 90 um of met2 and 0.44 ns; the
delay cell after it (``clk_delay_138``) then takes 0.81 ns for 0.62. The extra pins are antenna diodes,
which reach the leg over met2. The antenna rounds must leave the clock nets alone, and a clock leg over
the rule needs a jumper or a repeater instead.

6 Flight ECO on run 036
=======================

The flight ECO (``make flight-gds``, ``eco/flight.tcl`` at 6 threads) ran on a copy of run 036's final
database in a second clone, beside the sign-off. Before the ECO, on its own extraction, setup was -0.531
ns at ss, hold +0.094 ns at ss, -0.061 ns at tt (TNS -0.096 ns) and +0.009 ns at ff against the flight's
0.06 ns, with three endpoints below zero, and the worst transition 2.539 ns with 5,829 pins over 1.0 ns.
The ECO added 409 cells, resized 642 and moved 340 (0.21% of the standard cells), and took the wires off
2,280 nets; the incremental global route took 10.3 minutes. No DRT-1231 came up. The detailed route went
49,938 / 12,208 / 10,084 / 2,615 / 1,334 / 1,000 / 815 / 676 / 629 / 593 / 472 / 447 / 433 / 421 / 414 /
385 / 328 / 517 / 372 in its first 19 iterations (run 034 on run 030: 70,477 to 24,166 after 9) and was
stopped there, about 80 minutes in, to leave time for the records; no flight database exists. The
clean-up stage's recipe (the checker in a new session, the marked nets routed again) was not tried on it.

7 What the run decided
======================

- With met3 legs at the default width, the route stage converged in 14 iterations in place of 20, and the
  clean-up stage's routes ended clean; a new session's checker found no met3 marker on the route stage's
  database.
- The post-route repair works on extracted parasitics with an incremental global route: setup at
  sign-off went from -1.131 to -0.605 ns and the scheduler's insertion no longer leads; hold at ff went
  from -0.059 to -0.001 ns.
- A route restarted in the same session after DRT-1231 reports markers that its database does not hold;
  the database is checked and routed again in a new session instead (commit 1d52e75).
- Open, for the next pass: diodes off the clock nets (clock report, port skew), slew repair after the last
  antenna round, hold repair at tt as well (the flight ECO times tt and the base flow does not), the gate
  ``u_cg_status``'s enable (review finding C-R6), and the flight ECO's route (section 6).
