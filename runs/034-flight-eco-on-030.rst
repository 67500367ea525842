.. ------------------------------------------------------------------------------
.. 034-flight-eco-on-030.rst  Flight ECO on run 030's final database
.. ------------------------------------------------------------------------------

===============================================
Run 034: flight ECO on run 030's final database
===============================================

``make flight-gds`` ran ``eco/flight.tcl`` on a copy of run 030's final database, in the same clone, at
10 threads (commit e6fa38f). Run 030 is not signed off, so this run tries the ECO's route; its result
could not be a flight revision for release in any case.

1 Results
=========

Table 1 gives the ECO's own figures before the repairs, on run 030's extraction, with the flight
constraints (60 ps hold uncertainty, 1.0 ns transition).

=============================================  =========================================
Figure                                         Run 034
=============================================  =========================================
Setup at ss, tt, ff before                     -1.115, +4.067, +4.784 ns
Hold at ss, tt, ff before                      +0.046, -0.073, -0.070 ns (15 endpoints)
Worst transition before                        2.170 ns, 5,612 pins over 1.0 ns
Transition repair                              1,203 slew and 16 capacitance misses;
                                               662 cells resized, 403 buffers on 993 nets
Hold repair                                    22 endpoints, 22 hold buffers
Cells added, resized, moved                    425, 662, 361
Nets rerouted, incremental global route        2,321, 10.5 min
Detailed route                                 70,477 / 35,562 / 33,566 / 26,410 / 24,980 /
                                               24,547 / 24,353 / 24,244 / 24,166 violations
=============================================  =========================================

The first attempt stopped at its first detailed route with DRT-1231 on ``u_ring.status_copy_q[33]``
RESET_B, a pin that no repair touched. Commit e6fa38f takes that net's wire off and routes again, as the
post-route stage does, and the second attempt went on. It was stopped after nine iterations, still near
24,000 violations and falling by under 1% an iteration.

Run 033 shows that a detailed route of run 030's database in a new session, with nothing changed, stops on
the same pin and reports violations before any repair, so this route starts from a base that the router
no longer reads as clean.

2 Not run
=========

No flight database, GDS, extraction, flight sign-off or flight check (hold-buffer area, core transition,
moved cells) exists for this run. The figures after the repairs are the resizer's estimates and are
not given.
