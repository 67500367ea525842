.. ------------------------------------------------------------------------------
.. 031-antenna-diodes.rst  Antenna diodes by the rule's count on run 022's route
.. ------------------------------------------------------------------------------

====================================================================
Run 031: antenna diodes by the rule's own count on run 022's route
====================================================================

Run 022's antenna round used the resizer's ``repair_antennas``. It put 11,065 diodes on the 1,139 nets
over the rule and moved their neighbours to legalize them, and the detailed route that followed started
again from 106,779 violations, slower than the first route. Run 031 tried the procedure that replaces it
(``flow/antenna.tcl``, commit 9e37e00) on a copy of run 022's routed database (RTL 9f628a8), with 3
threads, in one round, as the route stage now runs it.

1 Method
========

The procedure reads the route stage's ``check_antennas`` report. For each pin over the rule it takes the
worst partial ratio and counts the diodes that bring it under the limit less 10%, from the technology
LEF's table for metal side area (400 with no diffusion, 2,609 at 0.0225 um2, 11,600 at 22.5 um2; one
``sky130_fd_sc_hd__diode_2`` has 0.4347 um2). One diode raises the limit from 400 to 2,774, so a pin up to
6.2 times the limit takes one diode. At most 16 go to one pin. The diodes are created at the pin,
connected to its net, and legalized by ``detailed_placement`` with every other placed cell locked. Only
the nets that got diodes lose their wires, and the detailed router takes them again inside the guides
that the global-route stage wrote, with no new global route, so they keep their former course.

2 Results
=========

.. table:: Table 1. One antenna round on run 022's route

   ==================================  =========================================================
   Figure                              Run 031
   ==================================  =========================================================
   Pins over the rule, nets            1,798 pins on 1,139 nets
   Diodes                              5,692 (135 pins capped at 16); run 022's round: 11,065
   Diode to its nearest pin            8.4 um mean, 30.3 um worst; no other cell moved
   Wires taken off                     1,139 nets
   Detailed route                      27,292 / 8,625 / 7,683 / 2,103 / 778 / 390 / 327 / 265 /
                                       218 / 218 / 184 / 126 / 108 / 62 / 47 / 47 / 3 / 3 / 3 / 0
                                       violations, 20 iterations, 53.9 min at 3 threads
   Nets over the rule after            151 (194 pins)
   Setup at ss (TNS)                   -1.963 (-78.9) before, -2.009 (-84.9) ns after
   Hold at ss                          -1.506 before, -1.497 ns after
   ==================================  =========================================================

Run 022's round stood at 4,670 violations after seven iterations when it was stopped. This round ended
clean after 20, and setup lost 0.046 ns, so the rerouted nets kept their course.

Of the 194 pins left, 107 had diodes from the round: 63 were capped at 16, and 44 got the count but
their net's new route made another segment long. 87 pins are new, on nets whose new route changed. The
worst left are SRAM address pins (partial ratios 18,399 to 31,909 against limits of 5,382 to 6,808 with
their diodes, on the 0.06 um2 gate area that the LEF copies give them) and a lane's ``part_q`` flop at
5.2 times the limit. A pin of that kind needs about 80 diodes, so diodes cannot serve there; a buffer
beside the pin, whose input has 0.74 um2 of gate (``buf_8``), would.

3 Not run
=========

No second round ran. The second round of the flow counts diodes from the partial ratio alone, so on a
pin that already has diodes it adds the full count again, more than the rule needs. Sign-off's antenna
check did not run on this database.
