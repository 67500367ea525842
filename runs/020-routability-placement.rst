.. ------------------------------------------------------------------------------
.. 020-routability-placement.rst  Routability-driven placement against the routing hot spots
.. ------------------------------------------------------------------------------

===============================================================
Runs 020 and 021: routability-driven placement
===============================================================

Run 020: the flow of run 017 with a routability-driven placement
================================================================

Two thirds of the detailed router's violations lay in two hot spots of the logic band (runs 016 and 017):
the scheduler, where cells stood at up to 60% density with about 200 signal pins per 1,000 um2, and the
column between the catalog and window-list macros. Lowering the density of the whole block (run 018)
took only 11% of them. A routability-driven global placement inflates only the cells of the bins that
its own congestion estimate marks, so run 020 repeated run 017 with ``global_placement
-routability_driven`` and nothing else changed.

Run 020 started from run 017's synthesis and floorplan (commit 6530835 in a copy of the tree, the one
line of ``flow/place.tcl`` changed) and ran the placement and clock-tree stages (6 threads), then ``make
route`` with the same settings as run 017 (``GROUTE_SETUP_FLOOR=-2.0``, ``FLOW_DROUTE_ITERS=5``, 14
threads). The placer ran four routability iterations, inflating 3.8% of the cell area in its first.

=========================================  =========================  =========================
Figure                                     Run 017                    Run 020 (routability)
=========================================  =========================  =========================
Setup after placement                      +0.783 ns                  +0.262 ns
Setup after the clock tree                 +0.351 ns                  +0.109 ns
Clock tree's tap latency at ss             2.974 to 3.818 ns          3.119 to 3.764 ns
Global route: setup before repair          -3.041 ns (TNS -707.9)     -2.669 ns (TNS -431.0)
After repair and second route              -1.400 ns (TNS -11.735)    -1.536 ns (TNS -28.82)
Hold after the global-route stage          -0.193 ns                  -0.430 ns
Violations after iterations 0 to 5         125,558 81,997 79,487      114,728 67,111 62,612
                                           30,995 20,071 17,028       13,302 3,724 2,080
Wire after detailed route                  7.37 m                     7.64 m
Setup on extracted parasitics (TNS)        -5.134 ns (-127.5)         -1.921 ns (-113.9)
Hold on extracted parasitics               -0.486 ns                  -0.556 ns
Slew and capacitance misses                2,958 and 164              2,104 and 141
check_antennas after the route             329 nets                   375 nets
=========================================  =========================  =========================

After iteration 5 the 2,080 violations were met1 shorts 1,060, met2 shorts 458, met1 spacing 280, met2
spacing 218, met3 shorts 32 and spacing 29. By place: 1,399 markers at the top of the strip gap under the
clock hub (x 1,500 to 1,750 um, y 1,250 to 1,500 um), 196 inside that gap, about 330 in the scheduler,
now spread over twice its former area, and 328 in the central channel. The scheduler's hot spot is gone;
what is left is the mouth of the middle gap between the north strip macros, where the clock trunk and
hub meet the nets between the central channel and the logic band.

Setup on extracted parasitics is -1.921 ns in place of -5.134 ns, since far fewer nets detour around
violations. The worst paths are the peak unit's candidate stage (-1.921 ns), the correlator's
``acc_first_q`` to a lane's score register (-1.435 ns) and the scheduler's free-row count (-0.646 ns).

The flow's placement is routability-driven from commit 1781d76 on.

The gap's mouth
---------------

Cell area in 25 um squares of run 020's routed database shows a column at x = 1,650 to 1,675 um, right
above the middle gap between the north strip macros, at 65% to 85% from y = 1,300 to 1,475 um, against
about 40% beside it, and 28% to 48% inside the write channel and the gap below, which soft blockages
keep free of logic. The 100 um square x 1,600 to 1,700, y 1,300 to 1,400 um holds 323 logic cells, 59
repair buffers, 77 clock cells and 227 antenna diodes; the squares above and below it hold 130 and 89
more diodes. The global-route stage's antenna repair added 10,841 diodes in all (150,838 to 161,679
cells), and it puts them beside the sinks of the long nets that cross the gap. Its first round found
2,272 nets over the antenna rule, added 1,376 jumpers on 1,095 nets and then 6,470 diodes for the 1,358
nets left, several on each, as the SRAM inputs' small gate area asks; four more rounds added 4,371
diodes. The next step is therefore at that mouth: fewer diodes there (layer changes for the long nets in
place of diodes), and room beside the clock hub.
Run 021: run 020's route continued
==================================

A copy of run 020's routed database was routed again in detail (``-droute_end_iter 20``, 8 threads), as in
run 019. Violations after its iterations 0 to 15: 2,079, 2,079, 2,071, 1,554, 1,441, 1,341, 1,115, 963,
932, 597, 438, 317, 317, 317, 227 and 220, in 51 minutes, when it was stopped
without writing a database. Unlike run 019 (3% an iteration from 17,025), the route keeps converging, by
about a fifth an iteration, though iterations 11 to 13 held at 317. A whole route with the flow's 40
iterations is therefore expected to come close to clean; what it leaves, and the antenna rounds after
it, are for the next full pass.
