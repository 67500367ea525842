.. ------------------------------------------------------------------------------
.. 038-enable-taps-and-kept-guides.rst   Enable taps, leg receivers and post-route guides
.. ------------------------------------------------------------------------------

=========================================================================================
Run 038: enable taps, leg receivers, extracted-slew upsizing and the route stage's guides
=========================================================================================

Run 038 is a whole pass from synthesis to sign-off in a clean clone with an empty build folder, at 12
threads, RTL a26a19e. It tests these changes against run 037:

- A ``clkbuf_16`` receiver at the far end of each clock leg that gets delay cells (commit 0b0c9b1, the
  patch of run 037's trial).
- Enable taps (0b0c9b1, b4d2df5). The registers in the fan-in of each clock gate's enable, less port
  registers and macros, get taps of their own, balanced 0.4 ns ahead of the other taps, and each gate
  takes delay cells ahead of its clock pin up to the delay that all its taps would get anyway. Run 037
  missed setup by 0.585 ns on the enable of ``u_cg_status`` (review finding C-R6), whose launch
  registers sat 3 ns of insertion behind the gate.
- The post-route stage upsizes the drivers of nets that ``repair_design`` leaves over the slew limit on
  their extracted wires (commit 92ffd37).
- The post-route stage keeps the route stage's guides for nets whose cells only changed size or moved
  inside them (commit 1781fc7, run 038b).

Synthesis to the route stage ran on b4d2df5, the post-route stage and what follows on 92ffd37 (run
038a) and, from a copy of the route stage's database, on 1781fc7 at 8 threads (run 038b). The
post-route stage alone ran a third time on 2ce47d4 (run 038c, section 7).

1 Clock tree
============

The stage found 15 registers that launch clock gate enables and gave them 8 taps. Before balancing
they stood at 1.778 to 2.754 ns at ss, and the gates took delay cells ahead of their clock pins as
Table 1 gives.

Table 1 lists the delay that each gate took ahead of its clock pin, and the margin left behind it.

=================  ===========  ==============
Gate               Ahead (ns)   Free behind (ns)
=================  ===========  ==============
``u_cg_cmd``       0.760        0.821
``u_cg_corr``      0.210        0.273
``u_cg_intake``    0.000        0.240
``u_cg_match``     0.000        0.086
``u_cg_proj``      0.210        0.350
``u_cg_sched``     0.000        0.000
``u_cg_status``    0.210        0.352
=================  ===========  ==============

A first try with the enable taps 0.9 ns ahead (0b0c9b1) spread the taps from 2.357 to 3.405 ns, so
the project's clock report, which takes the whole spread as skew, would have read 1.05 ns before any
wire. At 0.4 ns the taps span 2.838 to 3.396 ns (mean 3.283 ns) and ``ring_clk``'s 2.309 to 2.651
ns. The stage put 163 receivers at leg ends and ended with setup +0.349 ns and hold +0.097 ns on
estimates, 4 slew and 3 capacitance misses, 152,507 cells (run 036's stage: 2.986 to 3.368 ns, +0.433
and +0.100 ns).

2 Route stage
=============

The global-route stage ended with setup -0.081 ns after its repair. The detailed route went 109,545 /
64,511 / 60,159 / 11,107 / 2,791 / 1,344 / 644 / 493 / 309 / 118 / 24 / 2 / 0 in 13 iterations (37.0
min at 12 threads). With a receiver at the legs' ends, the first antenna round needed diodes on 40
clock pins in place of 127, and left 7 of them without (run 037: 111).

Table 2 compares the stage with run 037's.

=======================================  ========================  ========================
Figure                                   Run 037                   Run 038
=======================================  ========================  ========================
Detailed route, iterations to clean      14 (42.9 min at 12)       13 (37.0 min at 12)
Antenna round 1: pins, nets, diodes      1,644, 950, 3,521         1,445, 930, 3,358 (20.8 min)
Clock pins left without diodes           111 of 127                7 of 40
Antenna round 2: pins, nets, diodes      278, 136, 660             159, 130, 715 (15.1 min)
Nets over the rule after the stage       153 (111 clock legs)      54 (7 clock legs)
Setup on the route's extraction (TNS)    -0.781 (-17.54)           -0.800 (-7.25)
Hold at ss, tt, ff                       -0.402, -0.307, -0.178    -0.164, -0.166, -0.120 ns
Slew and capacitance misses              120 and 6                 140 and 5
=======================================  ========================  ========================

The worst setup path of the route's extraction is ``u_sched.offered_q[0]`` to ``u_sched.win_y0_q[3]``
(-0.800 ns, 17.26 ns arrival). The enable of ``u_cg_status`` no longer leads any group.

3 Post-route stage (run 038a)
=============================

``repair_design`` found 98 slew and 13 capacitance misses on the route's extraction, resized 26 cells
and put 12 buffers on 82 nets. The timer then still named 61 pins on 21 nets over the limit, whose
nets kept their extracted parasitics. The new step upsized 9 of their drivers (four ``gain`` buffers
from ``buf_12`` to ``buf_16``, five inverters from ``inv_8`` to ``inv_12``) and left 12, whose drivers
were already the largest of their function (``buf_16``, ``sdfxtp_4``, ``a221oi_4``, ``nand2_8``,
``nor2_8``), at up to 1.29 times the limit. The setup repair resized 7 cells and the hold repair added
65 buffers. In all, 77 cells were added, 42 resized and 21 moved, and 171 nets were routed again
(clean after 10 iterations, 10.5 min, and two antenna rounds).

Table 3 gives the stage's figures on its own extraction.

=======================================  ====================  ====================  ====================
Figure                                   Route stage           Run 038a              Run 038b
=======================================  ====================  ====================  ====================
Setup at ss (TNS)                        -0.800 (-7.25)        -1.869 (-119.2)       -1.368 (-74.19)
Hold at ss, tt, ff                       -0.164, -0.166,       +0.274, +0.082,       +0.279, +0.087,
                                         -0.120                +0.043                +0.048
Slew and capacitance misses              140 and 5             138 and 6             114 and 4
Nets with guides kept                    -                     -                     95 of 171
Stage run time                           -                     34.6 min (12)         43.5 min (8)
=======================================  ====================  ====================  ====================

Setup fell by 1.07 ns, on the scheduler's select path from ``u_projector.y0_q[5]`` to
``u_sched.entry_y0_q[25][7]`` (17.49 ns arrival). Two of its nets were routed again and came back far
longer. Table 4 compares them on the two extractions.

=============  ============================================  ======================  ======================
Net            Why it was routed again                       Route stage             Run 038a
=============  ============================================  ======================  ======================
``_061634_``   load ``_132770_``, ``buf_4`` to ``buf_6``     84 guides, 0.373 pF     235 guides, 0.605 pF
``_061661_``   driver ``_132710_``, ``buf_4`` to ``buf_6``   87 guides, 0.303 pF     220 guides, 0.595 pF
=============  ============================================  ======================  ======================

The guide boxes of ``_061634_`` spanned 2,760 um in the route stage and 5,996 um after the incremental
global route, although no pin of the net moved by more than 1.4 um. Commit 1781fc7 therefore keeps
the route stage's guides for every rerouted net whose pins all lie inside them (run 038b, from a copy
of the same route database at 8 threads). It kept them on 95 of the 171 nets, and setup on the stage's
extraction came to -1.368 ns on the same path (``u_projector.y0_q[3]``), still 0.57 ns below the route
stage. The remaining loss was not traced to its nets in this run.

4 Sign-off of run 038a
======================

Sign-off (``-j 6``, 57 min, beside the project checks and run 038b's post-route stage) on the final
database of run 038a gave:

.. code-block:: text

    SIGNOFF FAIL cdm (not signed off): 22 passed; failed: routing, drc; open: rtl, antenna, slack,
    electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

Table 5 gives its figures against run 037's second sign-off.

=============================  ===================================  ===================================
Check                          Run 037                              Run 038a
=============================  ===================================  ===================================
slack                          -0.585 ns at ss in func, 28          -1.742 ns at ss in func, 161
                               endpoints, TNS -3.50 ns              endpoints, TNS -114.7 ns
``u_cg_status`` enable         -0.585 ns                            +0.101 ns
hold, worst of both modes      +0.005 ns                            +0.271, +0.089, +0.044 ns at ss,
                                                                    tt, ff
clocks                         fail (port arrival 0.505 ns from     pass, 16 of 16
                               the mean)
electrical                     113 slew misses at ss, 3 at tt,      152 at ss (worst 2.53 ns), 1 at tt,
                               5 capacitance                        6 capacitance
antenna                        134 nets (111 clock legs)            19 nets: 7 clock legs, 7 signal nets
                                                                    on met3 and met4, 6 on met1
routing                        pass                                 fail, 10 met4 spacing markers
drc                            pass                                 fail, 7 of m4.2
rtl                            192 RTL registers unpaired           1 output, 1,117 registers and 52
                                                                    macro inputs differ (``tool:``)
=============================  ===================================  ===================================

The enable taps close review finding C-R6: the enable of ``u_cg_status`` from
``u_frame_ctrl.phase_q[0]`` meets setup by 0.101 ns. Setup now misses on the scheduler's select paths
that the post-route stage lengthened (section 3).

The routing and DRC failures are two pairs of nets on met4 (``clk_intake_tap36_r0_net`` with
``net2733``, and ``clk_free_port_tap10_net`` with ``net9444``). The post-route stage routed ``net2733``
again, and put a met4 segment at x = 920.69 um, from y = 937.38 to 999.94 um, beside the leg's met4 at x
= 921.38 um. The leg has the ``clock_trunk`` rule (0.6 um on met4), so the edges stand 0.24 um apart
against 0.3 um. The route stage's database has no such segment on ``net2733``. The router's checker in
the clean-up stage, a new session on the same database, found no marker there either, so the router
of a new session did not hold the rerouted wires to the width of the legs' rule. This was not probed
further in this run.

The project checks on the same database:

==================  ======  =====================================================================
Check               Result  Figures
==================  ======  =====================================================================
clock-report        fail    clk insertion 4.023 ns, skew 1.168 ns at ss; tt 2.242 and 0.692 ns
                            (pass), ff 1.465 and 0.446 ns; ring_clk 2.652 and 0.509 ns at ss
idle-power          pass    9.87% (5.768 of 58.417 mW)
utilization         pass    45.3% at the floorplan, 51.3% final
scan-shift          pass    9,676 flops on 8 traced chains
reset checks        pass    RTL, damaged RTL (fails as it should), synthesized netlist
==================  ======  =====================================================================

Each check's bad input failed as it should. At ss the latest sink, ``u_corr.slot_y0_q[7]``, lies
behind the leg ``clk_corr_tap22`` (1,019 um of met3 and 2,071 um of met4, 0.845 ns of cell and 0.255
ns of wire delay) and its receiver ``clk_delay_31`` (0.561 ns, from the leg's slow edge). The earliest
sink, ``u_cmd_rx.open_q``, is an enable register, which the tree sets 0.4 ns ahead on purpose; the
project's report counts that lead as skew.

5 Sign-off of run 038b
======================

Run 038b's clean-up stage routed one marked net again (``clk_intake_tap37_net``) and kept one antenna
round (12.9 min at 8 threads). Sign-off (``-j 6``, 56 min, beside the project checks) on its final
database gave:

.. code-block:: text

    SIGNOFF FAIL cdm (not signed off): 22 passed; failed: routing, drc; open: rtl, antenna, slack,
    electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

Table 6 gives its figures against run 038a's.

=============================  ===================================  ===================================
Check                          Run 038a                             Run 038b
=============================  ===================================  ===================================
slack                          -1.742 ns, 161 endpoints, TNS        -1.328 ns, 132 endpoints, TNS
                               -114.7 ns                            -72.04 ns
hold at ss, tt, ff             +0.271, +0.089, +0.044 ns            +0.276, +0.089, +0.046 ns
``u_cg_status`` enable         +0.101 ns                            +0.100 ns
electrical                     152 slew misses at ss, 1 at tt,      131 at ss (worst 2.527 ns), 1 at
                               6 capacitance                        tt, 4 capacitance
antenna                        19 nets                              20 nets: 7 clock legs, 6 signal nets
                                                                    on met3 and met4, 7 on met1
routing                        10 met4 spacing markers, 2 nets      7 met4 spacing markers, ``net2733``
drc                            7 of m4.2                            6 of m4.2, at the same place
clocks, lvs, ir, grid          pass                                 pass
rtl                            fail (``tool:``)                     fail (``tool:``)
=============================  ===================================  ===================================

The project checks on run 038b's database: clock-report fails at ss as in run 038a (clk insertion 4.027
ns, skew 1.173 ns; tt 2.245 and 0.695 ns and ff 1.468 and 0.448 ns pass; ring_clk passes at every
corner), idle power 9.88% (5.769 of 58.416 mW), utilization 45.3% and 51.3%, scan shift through 9,676
flops on 8 chains, and the three reset checks pass; each bad input failed as it should.

The kept guides took setup at sign-off from -1.742 to -1.328 ns and removed the second pair of spacing
markers, but the same select paths still lose about 0.5 ns against the route stage's extraction, and
``net2733`` again lies beside the leg.

6 Flight ECO trial on the route stage's database
================================================

The flight ECO's route had left shorts with the strip macros of banks 1 and 5 (run 037, section 7). A
trial ran eco/flight.tcl on a copy of run 038's route database (4 threads, scratch clone) and counted,
right after the incremental global route, the guide boxes of the rerouted nets that reach 7 um or more
into a macro on met1 to met3 without a pin of their own net there. Two causes came out of it:

- The incremental global route frees a wire's tracks only where it takes the wire off itself. The
  script destroyed the touched nets' wires before ``global_route -end_incremental``, so their old
  wires stood in the grid as blockages to their own new guides.
- The global-route stage's layer adjustments (0.30 on met1, 0.10 on met2) are kept on the technology
  layers in the database, and cut again what the wires leave. The post-route stage clears them; the
  ECO did not.

Table 7 gives the counts. Every offending net had new guides, no new, resized or moved cell lay within
10 um of a macro (the largest move was 61.7 um), and no deep box held a pin of its net.

==============================  ======================  ===================  ================
Database                        Deep boxes (nets)       Touching a macro     Global route
==============================  ======================  ===================  ================
Route stage (base)              0                       3,352                -
ECO as committed before         305 (61), up to 101 um  3,820                14.8 min, congested
ECO with both changes           0                       831                  0.1 min
==============================  ======================  ===================  ================

Commit e8f2e4e clears the adjustments before the incremental global route and takes the wires off after
it. The ECO added 474 cells, resized 679 and moved 368, and 2,443 nets were routed again; before it, the
database read setup -0.800 ns at ss, hold -0.184, -0.186 and -0.140 ns at ss, tt and ff against the
flight's 0.06 ns, and a worst transition of 3.353 ns (5,553 pins over 1.0 ns). The first route went
69,199 / 30,420 / 27,147 / 12,168 / 7,072 / 4,510 / 3,210 / 2,151 / 1,804 / 1,270 / 837 / 465 / 346 and
ended at its bound of 12 iterations (120.9 min). Of the 346 violations, 4 involve a macro (3 shorts
with the catalog, 1 spacing with bank 5); the rest are met1 (188 shorts, 59 spacing), met2 (68 shorts,
26 spacing) and met4 (5 shorts) on 128 nets. The two changes were not tried one at a time, and the
clean-up session, the final session and the flight sign-off were not run.

The same early destruction of wires stands in the post-route stage, and would explain the detours of
section 3. Commit 2ce47d4 takes the wires off after the incremental global route there too (run 038c).

7 Post-route stage with the wires taken off after the global route (run 038c)
=============================================================================

Run 038c ran the post-route stage of commit 2ce47d4 at 12 threads on a third copy of the same route
database. Its repairs were those of runs 038a and 038b (77 cells added, 42 resized, 21 moved, 171 nets
to route again, 95 of them with their old guides kept); the new guides of the other 76 nets came to
90,632 um of guide box in place of 102,065 um in run 038b. The route ended clean after 17.5 min, and two
antenna rounds left 26 nets over the rule (35.3 min in all).

Table 8 gives the stage's figures on its own extraction.

=======================================  ====================  ====================  ====================
Figure                                   Route stage           Run 038b              Run 038c
=======================================  ====================  ====================  ====================
Setup at ss (TNS)                        -0.800 (-7.25)        -1.368 (-74.19)       -0.365 (-1.95)
Hold at ss, tt, ff                       -0.164, -0.166,       +0.279, +0.087,       +0.041, -0.063,
                                         -0.120                +0.048                -0.056
Slew and capacitance misses              140 and 5             114 and 4             40 and 2
=======================================  ====================  ====================  ====================

Taking the wires off after the global route removed the detours: the worst setup path is again the
route stage's own, ``u_sched.offered_q[0]`` to ``u_sched.win_y0_q[3]`` (-0.365 ns), and the slew misses
fell to 40. One hold path now misses at tt and ff, ``u_peak.select_centre_q[5][8]`` to
``u_peak.select_centre_q[2][0]`` (-0.063 and -0.056 ns), whose rerouted nets are faster than the
repair's estimate. The clean-up stage, the final stage and sign-off were not run on run 038c in this
session.

8 Sign-off of run 038c
======================

Run 038c's database went through the clean-up stage (one net routed again, one antenna round kept, 10.4
min), the final stage and the GDS on commit 2ce47d4, and then to sign-off (``-j 6``, 37 min) beside the
project checks, in the same clone. Its verdict:

.. code-block:: text

    SIGNOFF FAIL cdm (not signed off): 22 passed; failed: routing, drc; open: rtl, antenna, slack,
    electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

``routing`` and ``drc`` now find nothing, and fail only because the pending rows of run 038b still
stood (``nothing fails under the pending row cdm:drc: remove the row``). Both rows were removed with
this run's figures. Table 9 gives the sign-off figures against run 038b's.

=============================  ===================================  ===================================
Check                          Run 038b                             Run 038c
=============================  ===================================  ===================================
slack                          -1.328 ns, 132 endpoints, TNS        -0.399 ns, 18 endpoints, TNS
                               -72.04 ns                            -2.301 ns
worst setup path               ``u_projector.y0_q`` to              ``u_sched.offered_q[0]`` to
                               ``u_sched.entry_y0_q``               ``u_sched.win_y0_q[3]``
hold (worst corner)            +0.046 ns                            +0.048 ns
electrical                     131 slew misses at ss (worst 2.527   57 at ss (worst 2.012 ns at
                               ns), 1 at tt, 4 capacitance          ``u_corr.word_q[4][22]/SCE``), 2
                                                                    capacitance (383.4 fF)
antenna                        20 nets, 7 clock legs                20 nets, 7 clock legs
routing, drc                   7 met4 markers, 6 of m4.2            none
rtl                            fail (``tool:``)                     fail (``tool:``), same 192 RTL
                                                                    registers unpaired
=============================  ===================================  ===================================

The hold path that the post-route stage's own extraction read at -0.063 ns at tt meets at sign-off.
The project checks gave clock-report fail (clk insertion 4.026 ns and skew 1.167 ns at ss, the same
leg ``clk_corr_tap22`` of 3,098 um and its receiver), idle power 9.88% (5.772 of 58.425 mW),
utilization 45.3% and 51.3%, and scan shift and the three reset checks pass; each bad input failed as
it should. Of the 20 antenna nets, the clock legs include the three longest detours of the route
(``clk_corr_tap22``, ``clk_sched_tap13`` and ``clk_sched_tap14``). ``runs/signoff.csv`` holds this
run's figures.

9 Flight ECO on run 038c's final database (runs 038d and 038e)
==============================================================

Run 038d ran the flight ECO of commit e39a472 by its scripts (eco/extract.tcl, eco/flight.tcl,
eco/flight_clean.tcl and eco/flight_final.tcl, 4 threads) on a copy of run 038c's final database. Against
the trial of section 6 it keeps the global-route stage's met1 and met2 adjustments (0.30 and 0.10) for the
incremental global route, and takes the touched nets' wires off after it, as before. Table 10 gives its
figures against the trial on run 038's route database.

=====================================  ======================  ======================
Figure                                 Section 6 trial         Run 038d
=====================================  ======================  ======================
Start                                  route stage, run 038    final, run 038c
Setup at ss before the ECO             -0.800 ns               -0.365 ns
Hold at ss, tt, ff before, 0.06 ns     -0.184, -0.186, -0.140  +0.266, +0.067, +0.031
Transition before, 1.0 ns limit        3.353 ns, 5,553 pins    2.001 ns, 5,627 pins
Cells added, resized, moved            474, 679, 368           405, 658, 351
Nets routed again                      2,443                   2,280
First route at its 12-iteration bound  346 violations          189 violations
ECO and first route                    120.9 min               76.6 min
Clean-up session                       not run                 475 markers, 101 nets routed
                                                               again; 118 router and 214
                                                               antenna violations (36.0 min)
After the ECO, ss, tt, ff              not run                 setup -1.854 ns at ss; hold
                                                               -0.039, -0.110, -0.097 ns;
                                                               transition 6.701 ns, 1,934 pins
=====================================  ======================  ======================

The adjustments took the first route's violations from 346 to 189, on a different start database, but
the clean-up session did not converge, and the figures after the ECO are those of a route with
violations: the broken nets give the 6.7 ns transitions and the setup miss. No flight GDS or flight
sign-off was made from it. Commit 48496de adds ``ECO_GROUTE=reroute``, which takes every net's wires off
after the repairs and routes the whole block again from a global route, as the route stage does for the
base; run 038e tries it on the same database.

Run 038e ran the same ECO on the same database with ``ECO_GROUTE=reroute`` and ``ECO_DROUTE_ITERS=40``
(commit 48496de, 6 threads, sharing the machine with runs 039 and 040), reusing run 038d's base
parasitics, which come from the same database. The repairs were those of run 038d (405 cells added,
658 resized, 351 moved). Every net then lost its wires, and the whole block was routed again from a
global route: the first route went 112,037 / 62,833 / 58,529 / 10,917 / 3,043 / 1,141 / 722 / 446 /
254 / 167 / 7 / 6 / 6 / 0, clean after 14 iterations (80.2 min in all with the ECO), as the route stage's
route of the base does. The clean-up session found one net with a marker, routed it again, and kept
two antenna rounds (2,000 diodes on 767 nets in the first), leaving 51 nets over the rule and no router
violation (51.9 min).

The final session's extraction read setup -5.186 ns at ss, hold -0.837, -0.605 and -0.385 ns at ss, tt
and ff (71 endpoints) against the flight's 0.06 ns, and a worst transition of 9.888 ns with 2,725 pins
over 1.0 ns. The worst transitions lie on nets that the clean-up session's antenna rounds loaded with
diodes after the ECO's repairs, for example the scan enable of the lanes (``u_corr.word_q[4][22]/SCE``
9.59 ns) and the clock gates' enables (8.66 ns), and no repair follows the diodes in the flight flow,
where the base flow's post-route stage repairs after the route stage's diodes. The whole reroute thus
cures the flight's routing, but the ECO must repair transition and hold once more after its antenna
rounds. The flight sign-off ran on this database (section 10).

10 Flight sign-off of run 038e
==============================

The flight database of run 038e was streamed to GDS and signed off (``signoff run
signoff/cdm_flight.toml --record -j 6``) beside the flight checks, with run 038c's final database as the
frozen start. The run took 38 min and gave:

.. code-block:: text

    SIGNOFF FAIL cdm_flight (not signed off): 20 passed; failed: rtl, routing, antenna, drc, lvs,
    parasitics, slack, clocks, electrical; not applicable: lock, rebuilt, levels, faults, record

``frozen`` passes: the ECO kept the logic, clock tree, pins and outline, although the whole block was
routed again. The flight checks give 369 hold buffers, 0.40% of the cell area (limit 8%), and 351 of
100,905 standard cells and no macro moved (0.35%, limit 2%); the worst transition on core nets is
9.888 ns against 1.0 ns (base 2.001 ns against 1.5 ns, 40 pins over), and each check's bad input
failed as it should. The failures come from two causes:

- Eight clock legs are open (``clk_corr_tap30_net``, ``clk_corr_tap39_net``, ``clk_free_tap15_net``,
  ``clk_free_port_tap11_net``, ``clk_intake_tap12_net`` and three more): their drivers on li1 do not
  reach the far end, routing and LVS find the opens, 13 met4 minimum-area markers (m4.4a in drc) lie on
  the same legs,
  extraction has no parasitics for them, and the clocks check finds the port registers' arrival 0.657 ns
  from the mean. The router had reported no violation, so the reroute mode must keep the clock nets'
  wires, as the ECO's frozen tree suggests, and route only the signal nets again.
- The antenna rounds after the repairs: 2,805 slew misses at ss (worst 9.893 ns at ``wire9929/A``), 93
  capacitance misses (542.6 fF at ``wire9930/X``), setup -5.352 ns and hold -0.942 ns at ss (39
  endpoints), 51 antenna nets.

11 Not run, and open
====================

- The flight ECO ran on run 038c's final database only (runs 038d and 038e); no flight database has
  passed sign-off, and the flight views were not built.
- The base hand-off views were built from run 038c's final database (integration notes, section 7.3).
- Next flight pass: ``ECO_GROUTE=reroute`` with the clock nets' wires kept, and a transition and hold
  repair after the antenna rounds.
- Why a new session's router routes beside the 0.6 um legs at the default spacing was probed only on
  the stored wire: the leg's met4 segments carry the rule's 0.6 um width in run 038b's final database.
  Run 033 saw the reverse side of it, 376 spacing markers on the (then wider) clock legs when a new
  session routed run 030's database.
- Next pass: the clock legs' detours round the strip macros (run 039), and the router's treatment of
  the legs' rule in new sessions.
