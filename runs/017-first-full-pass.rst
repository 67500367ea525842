.. ------------------------------------------------------------------------------
.. 017-first-full-pass.rst  The first pass from a clean checkout to GDS and a sign-off verdict
.. ------------------------------------------------------------------------------

===========================================================
Run 017: the first pass to GDS and a sign-off verdict
===========================================================

Run 017 is the flow from a clean clone of the repository, in a fresh build folder, to GDS, followed by
``make signoff``. RTL 9f628a8 throughout; 14 threads at every stage (``FLOW_THREADS=14`` and ``openroad
-threads 14``). The stages ran as the flow's commits came in, each stage only once, on the commit then at
the head:

==============  ==========  =============================================================================
Stages          Commit      Result
==============  ==========  =============================================================================
synthesis to    6530835     82,001 cells (537,013 um2); placement +0.783 ns, hold +0.150 ns; clock tree
clock tree                  +0.351 ns, hold +0.100 ns, 149,639 cells; tap latency 2.974 to 3.818 ns at ss
global route    72d39af     stopped by its -1.0 ns setup floor at -1.400 ns after repair
global route    67b9471     the same stage again with ``GROUTE_SETUP_FLOOR=-2.0``, identical figures
to GDS                      (below); detailed route with ``FLOW_DROUTE_ITERS=5``
GDS             3c19639     streamed again after the GDS stream was fixed (below); at 54015af the first
                            form of the stream's new guard stopped it, since KLayout's cells from a LEF have
                            no outline; no other stage reran
sign-off        8bf0f95     ``make signoff``, every stage up to date (below)
==============  ==========  =============================================================================

Each later commit changed no input of the stages before it, which the content stamps confirm: the
``make`` of each step redid only the stages named.

Global route
============

0 congested gcells, 8.96 m in 3.7 minutes. On the router's parasitics setup was -3.041 ns (TNS -707.9
ns) with 2,690 slew and 574 capacitance misses; after the stage's repair and second route (0 congested
gcells, 8.90 m, 16 extra iterations) -1.400 ns (TNS -11.735 ns), hold -0.193 ns, 219 slew and 46
capacitance misses. The worst path after repair:

::

    u_pix_rx  -1.400  u_pix_rx.word_q[4]$_DFF_PN0_/Q -> u_pix_rx.ready_q$_DFF_PN0_/D
    u_peak    -0.746  u_peak.chunk_lower_q[1]$_DFFE_PN0P_/Q -> u_peak.block_left_q[0][11]$_DFFE_PP_/D
    u_corr    -0.210  u_corr.g_window_row[7].half_q$_DFF_P_/Q -> u_corr.g_lane[7].u_lane.part_q[3][8]$_DFF_P_/D

On placement estimates the pixel-ready path has +1.4 ns: its 2.8 ns more on the router's parasitics are
detours. Antenna repair then added 11,788 diodes (162,635 cells).

Detailed route
==============

Six iterations (0 to 5, ``-droute_end_iter 5``) in 47.4 minutes:

=========  ==================
Iteration  Violations after
=========  ==================
0          125,558
1          81,997
2          79,487
3          30,995
4          20,071
5          17,028
=========  ==================

The router did not stall where runs 012 and 015 were stopped: iterations 3 to 5 removed four fifths of
what was left. After iteration 5 the violations were met1 shorts 8,381, met2 shorts 4,332, met1 spacing
1,513, met2 spacing 1,368, met3 shorts 853 and met3 spacing 359; the report holds 13,273 markers. Wire
7.37 m: met1 2.76 m (37%), met2 2.16 m, met3 1.94 m, met4 0.52 m. With violations left, no antenna
round followed, and check_antennas reported 329 nets.

The routed picture (``doc/images/cdm_routed.png``) draws the markers in red: they lie in the scheduler
(the logic band's west end) and in the column between the catalog and window-list macros, down to the
clock hub, where the trunk, the hub and the command pins meet.

On extracted parasitics (``flow/route.tcl``) setup is -5.134 ns (TNS -127.5 ns), led by the peak unit
(``u_peak.chunk_centre_q[1]`` to ``u_peak.block_left_q[0][7]``, 16.06 ns of stage), hold -0.486 ns (TNS
-27.09 ns), with 2,958 slew and 164 capacitance misses. The worst ``dout1`` net is 33.19 fF against
27.56 fF, and 9 of 320 are over.

GDS
===

Sign-off's lvs check failed first on ``gds/cells``: the four north strip macros (MX) lay one macro height
(416.54 um) below their database places in the GDS. ``scripts/stream_gds.py`` passed the SRAM LEF views
by relative paths, which KLayout reads from the DEF's folder; it found no LEF, made dummy macros without
an outline, and mirrored them about their origin. The script now passes absolute paths and stops when a
master of the DEF is in none of the LEFs read (without the SRAM LEFs it stops on both SRAM masters). Only
the GDS stage ran again (3c19639).

Run 019: the route continued
============================

A copy of run 017's routed database was routed again in detail (``-droute_end_iter 30``, 6 threads beside
the sign-off runs), as a probe of how far the router gets from there. The router keeps the wires and
works on the violations: 17,025, 17,026, 17,034, 15,582, 15,007, 14,438, 13,926 and 13,605 after its
iterations 0 to 7, in 39 minutes, when it was stopped. It gains about 3% an iteration on what is left in
the two hot spots, so more iterations alone will not clear them in useful time; the hot spots need
room or fewer wires.

Sign-off
========

The sign-off groups ran first one beside another (``signoff run --only GROUP``), to learn which pending
rows still stand; the GDS stream fix, the power feed points (``ir`` named a VPWR strap at 2,214.08 um
that the present grid no longer has) and ``idle-power-bad`` (which waited for ``idle-power`` to pass)
came from that. Then ``make signoff`` ran in the same clone at commit 8bf0f95: the flow found every stage
up to date (``GDS in 0 min``), and the sign-off command took 36 minutes, its drc check 2,157 s of them.

::

    SIGNOFF OPEN cdm (not signed off): 22 passed; open: routing, antenna, drc, lvs, slack, clocks,
    electrical; not applicable: frozen, rebuilt, levels, faults, record

=============  ======================================================================================
Check          Result
=============  ======================================================================================
function       design, bench (window_cycles 257), coverage (99.94% of lines, 99.46% of branches),
               mutants (93.3%, 90%) and gatesim on the synthesized and final netlists pass
logic          size (81,991 cells), equiv, rtl, structure and crossings pass
layout         placement, macros, grid, power (139.8 mW at the workload, 80.7 of it the SRAMs'
               stated power) and ir (0.46%, 8.31 mV) pass; routing: 5,722 shorts, no open net of
               93,160; antenna: 329 nets
decks          lvs: every cell and every other net matches, 240 shorts (VPWR with VGND among them);
               drc, 10 rules: m1.2 spacing 1,125, m2.2 990, m3.2 258, m1.7 84, m2.7 58, via2.2 15,
               ct.2 7, m1.1 7, m3.7 4, via.1a_b 2
timing         corners, parasitics, sdc, constrained and exceptions pass; setup -5.246 ns and hold
               -1.462 ns at ss; 3,129 slew and 164 capacitance misses; port-register clock spread
               0.763 ns
project        lock and goals pass; the run wrote 16 figures to ``runs/signoff.csv``
=============  ======================================================================================

The project's checks beside it: scan shift through all eight chains, its damaged copy, the four-state
reset checks, utilization and every bad-input check pass; the clock report (clk insertion 6.289 ns at ss,
skew 2.725 ns) and idle power (16.47%) fail, each on its pending row. ``make signoff`` therefore exits
non-zero with the verdict OPEN.

Every figure of the routed block here rests on a route that still has violations: the shorts and detours
also lengthen the clock and data nets that sign-off extracts, so the clock, slack and slew figures are
worse than the design's own.
