.. ------------------------------------------------------------------------------
.. 037-clock-legs-and-tt-hold.rst   Route to sign-off with no diodes on the clock legs and hold at tt
.. ------------------------------------------------------------------------------

=====================================================================================
Run 037: diodes off the clock legs, hold repaired at tt, and the clean-up verified
=====================================================================================

Run 037 took run 036's global-route database (RTL a26a19e; synthesis to global route unchanged, since
the content of every input of those stages is the same) through the route stage and on to sign-off,
at 10 threads, in a clean clone. It tests these changes against run 036:

- Antenna rounds count each pin's diodes from the diffusion that its limit shows, and give a clock pin
  diodes only where two or fewer meet the rule (commit c86b81a). Run 036's rounds had put 3,002 diodes
  on 127 clock nets, up to 48 on a long trunk leg into a delay cell's 0.213 um2 gate (the commit's
  message and comment said 146 nets; commit 3762b28 corrected the comment only, so a rebuild from it
  redoes the route stage with the same code).
- The post-route stage loads ss, tt and ff and repairs hold at all three (commit 6412f13, kept in
  36ca137); run 036 missed hold at tt, a corner the flow had not loaded.
- A post-route repair of slew by buffers on the extracted wires (6412f13, bcf3f5b), tried and taken out
  (section 2).
- The clean-up stage's database checked again in new sessions (commit 709daf0, section 3).

The route stage ran on c86b81a, the first post-route stage on bcf3f5b, the second on 36ca137, the
clean-up, final stage, GDS and first sign-off on 36ca137, and the second clean-up, final stage, GDS and
sign-off on 709daf0.

1 Route stage
=============

The detailed route repeated run 036's exactly: 108,858 / 63,598 / 59,485 / 11,768 / 3,386 / 1,451 / 872
/ 441 / 165 / 50 / 17 / 5 / 5 / 0 violations in 14 iterations (51.0 min at 10 threads, 42.9 at 12).
Table 1 gives the antenna rounds and the stage's figures against run 036.

=======================================  ========================  ========================
Figure                                   Run 036                   Run 037
=======================================  ========================  ========================
Antenna round 1: pins, nets, diodes      1,644, 1,061, 5,794       1,644, 950, 3,521 (27.2 min)
Clock pins left without diodes           -                         111 of 127
Antenna round 2: pins, nets, diodes      235, 190, 1,758           278, 136, 660 (12.3 min)
Nets over the rule after the stage       59                        153 (111 of them clock legs)
Setup on the route's extraction (TNS)    -0.790 (-14.03)           -0.781 (-17.54)
Hold at ss, tt, ff                       -0.478, -, -0.207         -0.402, -0.307, -0.178 ns
Slew and capacitance misses              146 and 6                 120 and 6
=======================================  ========================  ========================

The 111 clock pins that got no diode are the ends of trunk legs: a delay cell's 0.213 um2 gate at the end
of up to 1,500 um of met4 (side ratio up to 17,303 against 3,872 with the driver's diffusion) or of met3
before the leg reaches its driver (up to 16,811 against 400). Counted from the driver's diffusion, a met4
end asks up to 52 diodes (``clk_sched_tap6``), and no count under 1,000 meets the rule at a met3 end; run
036's three rounds of 16 put 48 on such a leg, legalized up to 40 um apart. No diode count and no jumper
serves (met5 carries the grid); the leg's end needs a larger gate (section 6).

2 Post-route stage
==================

The first post-route stage (commit bcf3f5b) put a ``buf_8`` halfway between the driver and the centre of
each net's loads that broke the slew limit less 10% on the extracted wires (93 buffers on 94 nets), and
one beside each SRAM input that the route stage's antenna report named (12), before ``repair_design``.
A trial of those procedures on run 036's route database (to the hold repair, estimates on the changed
nets) had given 33 slew misses, all on held clock nets. On the stage's own extraction setup at ss fell
from -0.781 to -3.146 ns (TNS -236.2 ns), and slew misses rose from 120 to 306. The scheduler's
violating loads lie spread over up to 500 um: ``slewbuf_349356`` drove 10 of them through 0.576 pF of
wire and added about a nanosecond to a path near its limit, and a driver's wire to a buffer that a
macro had set 200 um off its midpoint reached 0.75 pF. The procedures were taken out (36ca137) and the
stage ran again.

The second post-route stage repaired as run 036's did: ``repair_design`` resized 20 cells and put 18
buffers on 82 nets, setup repair upsized 16 cells and removed 2 buffers, and hold repair at ss, tt and ff
(0.05 ns margin) added 104 buffers (1,041 um2): 122 cells added, 36 resized, 2 removed, 17 moved, 197
nets routed again. The route stopped first with DRT-1231 on ``u_ring.status_copy_q[33]`` RESET_B, as in
every such route, and the route restarted in the session reported 3,166 markers that its database does
not hold (the clean-up stage's checker found none above li1). On the stage's extraction setup was
-0.497 ns at ss (TNS -2.85), hold +0.275, +0.042 and +0.045 ns at ss, tt and ff, with 107 slew and 5
capacitance misses; the stage took 22.8 minutes.

3 Clean-up stage and its check
==============================

The clean-up stage found 251 checker markers, all on li1, so it routed nothing; its antenna round put
313 diodes at 180 pins of 59 nets, routed them clean by its own report (5.9 min) and left 134 nets over
the rule (111 clock legs). The final stage read its database.

The first sign-off on that database (section 4) found the clock leg ``clk_intake_tap44_net`` open: its
543 um met4 segment was gone, leaving a point of met4 that breaks the minimum area (m4.4a). The net had
1,177 um of wire in the route and post-route databases and 634 um in the clean-up stage's, whose
antenna round never named it. The router's report of its own route in that session did not show it.
``flow/post_verify.tcl`` (709daf0) therefore reads the clean-up stage's database in a new session, runs
the router's checker and routes again every net with a marker above li1, twice. On a copy of that
database its first pass found the one met4 marker, took the net's wire off and routed it with no
violation (5.5 min); its second pass, in another session, found no marker above li1.

4 Sign-off
==========

The first sign-off (``-j 6``, 52 min) on the final database of 36ca137 gave:

::

    SIGNOFF FAIL cdm (not signed off): 19 passed; failed: routing, drc, lvs, parasitics, clocks;
    open: rtl, antenna, slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

``routing`` (one open net), ``drc`` (one m4.4a), ``lvs`` (the net in two pieces) and ``parasitics``
(the net partly extracted) all name ``clk_intake_tap44_net`` (section 3). ``clocks`` failed on the port
registers' arrival at ss: 0.505 ns from the mean (limit 0.5 ns), 37 of 209 over, the worst
``u_cmd_rx.spare_q[2]`` at 3.896 ns against a mean of 3.391 ns (run 036: 0.556 ns, 46). Setup was
-0.585 ns at ss in ``func`` (28 endpoints, TNS -3.498 ns), still the enable of ``u_cg_status``; hold
met at every corner in both modes (worst +0.005 ns); 113 slew misses at ss (worst 2.484 ns at
``_129362_/B`` on lane 2's ``tree_q[5]``) and 3 at tt (run 036: 153 and 51), 5 capacitance misses; 134
antenna nets. ``rtl`` failed again on the same 192 unpaired RTL registers (``tool:``).

The clean-up stage of 709daf0 ran again on the second post-route database, with the same result as
before (no net routed, 313 diodes, 134 antenna nets); its first check found the met4 marker on
``clk_intake_tap44_net`` and routed the net clean (2.9 min), and its second found no marker above li1
(0.6 min). The second sign-off (``-j 6``, 44 min, beside the project checks and a flight ECO) on the
final database of 709daf0 gave:

::

    SIGNOFF FAIL cdm (not signed off): 23 passed; failed: clocks; open: rtl, antenna, slack, electrical;
    not applicable: lock, frozen, rebuilt, levels, faults, record

``lock`` had nothing to compare in the clone's folder; CI runs it. Table 2 gives the figures against run
036; ``runs/signoff.csv`` holds this run's.

=======================================  =================================  =================================
Figure                                   Run 036                            Run 037
=======================================  =================================  =================================
Setup at ss, func (endpoints, total)     -0.605 ns (22, -2.71 ns)           -0.585 ns (28, -3.50 ns)
Worst setup path                         ``u_frame_ctrl.phase_q[0]`` to     the same
                                         the enable of ``u_cg_status``
Hold at ss, tt, ff                       met, -0.079 (7), -0.001 ns (1)     met at every corner (+0.005 ns)
Slew misses at ss, tt (worst)            153, 51 (2.614 ns)                 113, 3 (2.484 ns)
Capacitance misses (worst)               4 (529.6 fF against 495.3)         5 (596.8 fF against 495.3)
Antenna nets                             30                                 134 (111 clock legs)
Routing, DRC, LVS, parasitics            pass                               pass
Port registers' clock arrival at ss      0.556 ns from the mean (46 over)   0.505 ns (37 of 209 over)
rtl                                      fails (same 192 registers)         fails (same 192 registers)
Standard-cell area                       924,268 um2                        915,264 um2
IR drop, VPWR and VGND                   0.51%, 0.50%                       0.50%, 0.49%
=======================================  =================================  =================================

The worst slew is on lane 2's ``tree_q[5]``, a flop's output whose three loads (another lane's scan input
and two gates) lie 414 um from it on average, and which the post-route ``repair_design`` left. The port
registers' arrival misses by 5 ps, at ``u_cmd_rx.spare_q[2]``, 0.505 ns after the mean.

5 Project checks
================

==================  ======  =====================================================================
Check               Result  Figures (second sign-off's final database)
==================  ======  =====================================================================
clock-report        fail    clk insertion 4.441 ns, skew 1.355 ns at ss; tt 2.474 and 0.781 ns,
                            ff 1.564 and 0.456 ns; ring_clk 2.660 and 0.502 ns at ss
idle-power          pass    9.31% (5.228 of 56.142 mW)
idle-breakdown      pass    ungated tree 2.692 mW, ``u_cg_status`` subtree 0.422 mW
utilization         pass    45.3% at the floorplan, 51.2% final
scan-shift          pass    9,676 flops on 8 traced chains
reset checks        pass    RTL, damaged RTL (fails as it should), synthesized netlist
views-base          pass    12 views written and read back, 12 min
==================  ======  =====================================================================

Each check's bad input failed as it should. On the first final database the clock report read 1.619
ns of skew at ss and 0.929 ns at tt, with the open leg.

The longest clock leg, ``clk_sched_tap6``, now drives two pins with no diode, yet carries 1,526 um of
met4, 1,678 um of met3 and 588 um of met2 (run 036: 1,519, 1,678 and 636 um with 48 diodes), and 1.06
ns of wire delay at ss (run 036: 1.21 ns). Its met3 and met2 were not the diodes' wiring, as run 036's
record read them, but the leg's own course; the diodes added 0.15 ns. The leg's met3 runs at the
default width since commit 1e65f98.

6 Trials for the next pass
==========================

Leg receivers. A trial of the clock-tree stage alone (one thread, run 036's placement, scratch folder)
put a ``clkbuf_16`` (0.852 um2 of gate, four times a delay cell's) at the far end of each leg that gets
delay cells, ahead of them, counted at 0.18 ns in the balance: 165 receivers; tap latency 3.039 to
3.375 ns at the slow corner (run 036's stage: 2.986 to 3.368), mean 3.258 ns, in four balance rounds;
setup +0.335 ns and hold +0.098 ns after the stage's repair (run 036: +0.433 and +0.100), 151,841 cells.
With that gate a 1,500 um met4 leg's side ratio falls to about a quarter, under the limit with the
driver's diffusion. It has not been routed. The patch is ``runs/037-cts-receivers.diff``; the trial ran
it on ``flow/cts.tcl`` of commit 36ca137 with run 036's placement database.

7 Flight ECO
============

The flight ECO now runs in three sessions (commits 0845cb0 and b3ae9e7): the ECO with a first route
bounded at 12 iterations, a clean-up session that checks that database and routes the marked nets again
(one pass of at most 12 iterations), and a final session for filler, database and extraction.

Trial on run 036's final database (5 threads, scratch clone). The ECO repeated run 036's (409 cells
added, 642 resized, 340 moved; 2,280 nets). Its first route went 49,938 / 12,208 / 10,084 and ended
at its bound with 433 violations (53.9 min with the ECO). 324 of them were shorts with the strip
macros of banks 1 and 5, on nets whose global-route guides cross those macros on met1 and met2:
``net8643`` runs on met2 up to 90 um inside bank 1, and the incremental global route had finished with
congestion. The clean-up session's checker found 710 markers on 21 nets above li1; routed again inside
their guides they went 531, 519, 506, 497, 444, 426 and 415 in iterations 6 to 12. A second trial
gave them new guides (a pin disconnected and connected again between the incremental global route's
start and end) and gave the same sequence, so the router kept their guides; a third, with the macros'
met1 to met3 closed to the global router by region adjustments, left the same 184 guide boxes on 55
nets inside the macros (not kept). The legalization of the ECO's cells moved one up to 215 um.

On run 037. A first flight ECO on the first final database (36ca137, 6 threads, second clone) stopped in
its first route's post-processing with DRT-0206 (checkConnectivity) in its fifth iteration, on the
database whose clock leg ``clk_intake_tap44_net`` was open (section 3). The second, on the final database
of 709daf0 (6 threads, second clone, beside the sign-off), measured before the ECO on its own extraction
against the flight's 0.06 ns hold uncertainty and 1.0 ns transition: setup -0.501 ns at ss, hold +0.255,
+0.023 and +0.023 ns at ss, tt and ff (no endpoint below zero), worst transition 2.457 ns with 5,250 pins
over 1.0 ns. The ECO added 392 cells, resized 638 and moved 329, and 2,253 nets were routed again. The
first route went 48,883 / 12,176 / 9,925 / 2,110 / 979 / 631 / 490 / 437 / 392 / 345 / 272 / 183 / 146
and ended at its bound with 146 violations (43.0 min with the ECO), 110 of them shorts with the macros of
banks 1 and 5 as in the trial. The clean-up session's checker found 422 markers and 17 nets above li1.

The clean-up session routed the 17 nets again (662 / 309 / 340 / 275 / 242 / 200 / 194 / 190 / 183 / 178
... in its 12 iterations) and ended with 94 router violations, so no antenna round followed (329 nets
over the rule); it took 10.1 min. The final session wrote the flight database, DEF, netlist and, with
``make flight-gds``, its GDS. On its own extraction after the ECO: hold +0.272, +0.072 and +0.024 ns at
ss, tt and ff against 0.06 ns (no endpoint below zero), but setup -14.962 ns at ss and -1.617 ns at tt,
and a worst transition of 19.020 ns with 3,634 pins over 1.0 ns. Those figures come from the nets that
the route left shorted or unfinished, and stand for no flight revision. The flight sign-off
(``signoff/cdm_flight.toml``) was not run on this database, which has router violations; the session's
time went to the base revision. The project's flight checks on the two databases (``make
flight-transition``, ``flight-hold-area``, ``flight-moved``, one after another; ``flight-transition`` now
writes both figures before it fails, from the commit of this record):

::

    core_transition: base    worst 2.457 ns (limit 1.500 ns), 108 pins over the SDC limit FAIL
    core_transition: flight  worst 19.020 ns (limit 1.000 ns), 3634 pins over the SDC limit FAIL
    hold_buffer_area: base      292 hold buffers,    2922.8 of   915264.1 um2,   0.32%
    hold_buffer_area: flight    292 hold buffers,    2922.8 of   921674.0 um2,   0.32% (limit 8.0%) PASS
    cells_moved: standard cells    329 of 100479 moved,  0.33% (limit 2.0%) PASS
    cells_moved: macros              0 of     10 moved PASS

The ECO added no hold buffer, since hold already met the flight's 0.06 ns before it. The first run of
the three checks side by side failed at once on the shared stamp file (one make at a time per clone).

8 What the run decided
======================

- With no diodes on the clock legs, hold repaired at tt and the clean-up checked in new sessions, sign-off
  went from run 036's -0.605 ns setup, hold misses at tt and ff, 153 slew misses and port skew 0.556 ns
  to -0.585 ns, hold met everywhere, 113 slew misses and port skew 0.505 ns, at the cost of 104 more
  antenna nets, all clock legs whose rule no diode count meets within reason.
- A route in a session that has routed before can write a database that differs from its own report,
  both ways: phantom markers (runs 036, 037's post-route stage) and a lost segment that left a net open
  (037's clean-up stage). Every routed database is now checked in a new session before the final
  stage.
- Halfway buffers on extracted slew violators are not a repair for spread loads (section 2).
- The clock report's misses are the tree's own: the longest leg runs 3.2 mm with met3 at default width.
- Open, for the next pass: receivers at the legs' ends (section 6) and a faster longest leg, the
  ``u_cg_status`` enable (review finding C-R6), the long scan and lane nets that ``repair_design``
  leaves, and the flight ECO's route (section 7).
