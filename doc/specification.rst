.. ------------------------------------------------------------------------------
.. specification.rst    Specification of the cdm crater engine
.. ------------------------------------------------------------------------------

==============================
Spittal-CDM: cdm specification
==============================

1 Design
========

Spittal-CDM is the crater detection and matching engine of the lunar lander navigation processor. Once per
frame it receives a propagated pose and a catalog tile of up to 128 craters, projects each crater into the
image, correlates a ternary rim template over a 16 x 16-position search window around each prediction, fits
a subpixel peak and matches the detections against the predictions. It is one flat block, ``cdm``, in
sky130hd at 75 MHz, with ten SRAM macros. Ports, formats, registers and resets are given in the
*cdm interface* document. This document defines the function bit-exactly, the memories and schedule, and
the floorplan and clocking with the budgets behind them.

The RTL is frozen at commit 9f628a8. The changes after the first freeze are the replica registers of
section 7, for the worst paths after global-route repair in run 010 (e90b9bd), and the three timing
changes of run 028 in sections 5.2 and 7, for the worst path groups on run 020's extracted parasitics
(830319a), the seventh clock gate of section 10, for the largest share of idle power in run 025
(a26a19e), and the scheduler's insertion stage and one-hot head of section 5.2, for the last setup
misses at sign-off in runs 039 and 040 (b456e29). A later change to it needs a reason from a report, a
review finding or a failing test.

Table 1 gives the fixed names.

===========================  ==========================================
Item                         Name
===========================  ==========================================
Top module                   ``cdm``
Core clock, 13.333 ns        ``clk``
Ring clock, 40 ns            ``ring_clk``, asynchronous to ``clk``
Modes                        ``func``, ``shift`` (25 MHz on both clocks)
Resets                       ``rst_n``, ``ring_rst_n``, active low
===========================  ==========================================

2 Operation
===========

A frame runs in four phases, held in ``cdm_frame_ctrl``.

===  ===========  ===============================================================================
No.  Phase        Activity
===  ===========  ===============================================================================
0    Idle         Commands are received (A). Pixel beats without ``pix_tuser`` are dropped.
1    Projection   (B) At a frame's first beat, with a valid command, the projector lists windows.
2    Correlation  (C) Pixels stream into the strip while windows are correlated in y0 order.
3    Matching     (D) The matcher reads the window list and sends the records.
===  ===========  ===============================================================================

A frame's first beat waits at the pixel port until the block is idle and no command is open. With a valid
command the block enters B. The newest configuration that has reached the core is applied, the pose and
catalog are consumed, and the command becomes invalid. When B ends, C starts and the waiting beat is taken
as beat 0 of row 0. C ends when the frame has ended (*cdm interface*, section 2.1) and every listed window is
finished, by running or by retirement. D then sends the records and returns to idle when the end-of-frame
record is taken. A stale frame goes from idle to C with no windows, drops its pixels, and sends only the
end-of-frame record.

3 Number formats
================

Image coordinates are in units of 1/16 pixel (written *q4*) with pixel centres at integer pixel positions, so
pixel *x* has centre 16 *x* q4. All arithmetic is on two's complement integers. ``>>`` on a signed value is an
arithmetic shift (rounding toward minus infinity), and ``/`` is the integer quotient of non-negative operands,
rounded down. *sat(v, lo, hi)* limits *v* to [lo, hi].

4 Function
==========

4.1 Frame constants
-------------------

At the start of B the projector computes from the rotation:

::

    A8  = 256 - ((R12 * R12) >> 36)
    B8  = (R02 * R12) >> 36
    C8  = 256 - ((R02 * R02) >> 36)
    NZ2 = (R22 * R22) >> 36

R must be a rotation. A8, C8 and NZ2 then lie in [0, 256] and B8 in [-128, 128], and other inputs give
unspecified results. They describe the rim ellipse of a crater on the tile's
horizontal plane, whose normal in camera coordinates is (R02, R12, R22). They hold for the whole frame.

4.2 Projection and listing
--------------------------

For each crater *k* = 0 to *N* - 1, in catalog order, the projector computes:

::

    dX = X - tx,   dY = Y - ty,   dZ = Z - tz                 (reject if any is outside [-2^23, 2^23 - 1])
    xc = (R00*dX + R01*dY + R02*dZ) >> 22                     (likewise yc, zc with rows 1 and 2)
                                                              (reject if xc, yc or zc is outside 24 bits)
    reject if zc < 256
    g  = min((focal << 20) / zc, 2^23 - 1)
    u  = cx + ((g * xc) >> 20)                                (q4, 28 bits signed)
    v  = cy + ((g * yc) >> 20)
    a  = min((g * r) >> 24, 2^16 - 1)                          (rim radius, q4)
    reject unless 32 <= a <= 124
    xw = sat((u - 208) >> 6, 0, 120)                           (window origin x0 = 4 * xw)
    y0 = sat((v - 232) >> 4, 0, 481)
    reject unless 64*xw + 120 <= u <= 64*xw + 360  and  16*y0 + 120 <= v <= 16*y0 + 360
    reject (list full) if 64 windows are already listed

The origin rounds u - 15 px to the nearest column word (ties up) and v - 15 px to the nearest row (ties up).
The last test lists a crater only where its prediction lies among the centres that its window tests. A crater
that is not listed is counted in ``unlisted`` (and in ``list_full`` for the last reason). A listed crater gets
the next window index *w*, from 0.

The prediction covariance and its inverse are then:

::

    s    = (a * a) >> 4                                        (1/16 px^2)
    Cxx  = Sxx + s,   Cyy = Syy + s,   Cxy = Sxy
    det  = Cxx*Cyy - Cxy*Cxy                                   (reject if det <= 0, before listing)
    inv  = min(2^35 / det, 2^23 - 1)
    Wxx  = sat((Cyy * inv) >> 15, 0, 65535)                    (1/65536 per px^2)
    Wyy  = sat((Cxx * inv) >> 15, 0, 65535)
    Wxy  = sat((-Cxy * inv) >> 15, -32768, 32767)

The ``det`` test belongs to the rejection list above, ahead of the list-full test.

4.3 Window list
---------------

Each listed window occupies four words of the window-list macro at addresses 4 *w* to 4 *w* + 3. Table 2
gives their layout as written in B.

======  =====================================================================
Word    Fields
======  =====================================================================
0       [6:0] xw, [15:7] y0, [22:16] a (q4, 32 to 124), [31:23] 0
1       [15:0] Wxy, [22:16] crater index *k*, [31:23] 0
2       [12:0] u, [25:13] v, [31:26] 0
3       [15:0] Wxx, [31:16] Wyy
======  =====================================================================

In C the correlator replaces word 0 with the detection in Table 3, once for every window.

======  =====================================================================
Bits    Field
======  =====================================================================
1:0     status: 0 detected, 1 no detection, 2 rows missing
10:2    xr, detected centre minus 64 * xw, q4 (0 for status 2)
19:11   yr, detected centre minus 16 * y0, q4 (0 for status 2)
31:20   score12 = sat(best >> 4, 0, 4095) (0 for status 2)
======  =====================================================================

4.4 Template
------------

A window's template *T* (*i*, *j*), with column *i* and row *j* from 0 to 15, is ternary. With
dx = 2 *i* - 15, dy = 2 *j* - 15:

::

    K  = (a * a * NZ2) >> 6
    Q  = A8*dx*dx + 2*B8*dx*dy + C8*dy*dy
    T  = 0                          if Q < K - (K >> 1) or Q > K + (K >> 1)
    T  = +1                         else if sun_x*dx + sun_y*dy >= 0
    T  = -1                         otherwise

K is the value of Q on the rim, so the annulus spans radii from about 0.71 to 1.22 of the rim radius.

4.5 Scores
----------

For position (*px*, *py*), each from 0 to 15, with image pixel *I* (*x*, *y*):

::

    S(px, py) = sum over i, j of T(i, j) * I(4*xw + px + i, y0 + py + j)

The position's centre is (64 *xw* + 16 *px* + 120, 16 *y0* + 16 *py* + 120) q4. Scores lie in [-65280, 65280]
and are carried in 18 bits.

4.6 Peak
--------

*best* is the largest score, the first in raster order (*py*, then *px*) among equal ones, at (*bx*, *by*).
A position is a local maximum when its score is greater than every 3 x 3 neighbour that comes before it in
raster order and not less than every neighbour after it, counting only neighbours inside the 16 x 16 grid.
*second* is the largest score of the local maxima other than *best*, and does not exist when there are none.

The window is *detected* when best >= ``min_score`` and, if second exists, 16 * second <= ``peak_ratio`` *
best. Otherwise its status is 1, and xr, yr are still written.

The subpixel offset in x uses the scores left and right of *best* (likewise in y, above and below):

::

    dx16 = 0                                   if bx = 0 or bx = 15
    p    = S(bx+1, by) - S(bx-1, by)
    q    = 2*best - S(bx-1, by) - S(bx+1, by)
    dx16 = 0                                   if q = 0
    dx16 = sign(p) * ((8 * |p|) / q)           otherwise, in [-8, 8]
    xr   = 16*bx + 120 + dx16
    yr   = 16*by + 120 + dy16

The detected centre is x = 64 *xw* + xr and y = 16 *y0* + yr, in q4.

4.7 Matching
------------

The candidates are the windows with status 0. For each candidate *j* and each listed window *i* (all of them,
whatever their status), with coordinates in q4:

::

    ex  = sat(x_j - u_i, -2047, 2047),   ey = sat(y_j - v_i, -2047, 2047)
    D2  = sat((Wxx_i*ex*ex + 2*Wxy_i*ex*ey + Wyy_i*ey*ey) >> 16, 0, 2^20 - 1)

The nearest prediction *n* (*j*) has the least D2, the lowest *i* among equal ones, and D2b is its distance.
D2s is the least D2 over the windows other than *n* (*j*), and does not exist when only one window is
listed. Candidate *j* is
*tentative* when D2b <= ``gate`` and, if D2s exists, 16 * D2b <= ``nn_ratio`` * D2s.

For two tentative candidates *j* and *m*, with coordinates taken as q4 >> 2:

::

    dd = (xj - xm)^2 + (yj - ym)^2                    (detections)
    dp = (u_n(j) - u_n(m))^2 + (v_n(j) - v_n(m))^2    (their nearest predictions)
    consistent when |dd - dp| <= dp >> tol_shift

support (*j*) counts the tentative *m* other than *j* that are consistent with *j*. With *T* tentative
candidates, a tentative candidate *j* is *matched* when support (*j*) >= min(``min_support``, *T* - 1).

4.8 Records
-----------

Window *i*'s record has result 3 if its status is 2, result 2 if its status is 1, result 0 if it is matched,
and result 1 otherwise. The matched field is the crater index of *n* (*i*) for results 0 and 1. x and y are the
detected centre for results 0 and 1, score comes from Table 3 for results 0 to 2, and support is given for
tentative candidates. The end-of-frame record follows (*cdm
interface*, Table 5).

5 Units
=======

Table 4 lists the units, one module per file.

=====================  ===========================================================================
Unit                   Function
=====================  ===========================================================================
``cdm``                Top: units, macros, clock gates, memory port multiplexers
``cdm_cmd_rx``         Command skid buffer, parser, pose registers, catalog writes
``cdm_projector``      Frame constants, projection, listing and covariance of each crater
``cdm_mult``           Shared signed 24 x 24 multiplier, three stages
``cdm_matcher``        Nearest neighbour, ratio and consistency tests, records
``cdm_pix_rx``         Pixel skid buffer, row and frame rules, strip writes
``cdm_strip``          Eight strip macros, read address fan-out, read capture
``cdm_sched``          Window spans in y0 order, row residency and release
``cdm_template``       Double-buffered ternary template builder
``cdm_corr``           Window sequencing, strip reads, operand buffer, passes
``cdm_lane``           Ternary products of one 4 x 8 tile, adder tree, two accumulators
``cdm_peak``           Score rows, best and second peak, subpixel fit, write-back
``cdm_ring``           Ring shift register, configuration, status copy, crossings
``cdm_frame_ctrl``     Phases, per-frame configuration, clock enables, counters
``cdm_sram_512x32``    Wrapper of sky130_sram_2kbyte_1rw1r_32x512_8
``cdm_sram_256x32``    Wrapper of sky130_sram_1kbyte_1rw1r_32x256_8
``cdm_clock_gate``     Wrapper of sky130_fd_sc_hd__sdlclkp_4
``cdm_sync``           Two-stage synchronizer
``cdm_reset_sync``     Reset synchronizer, asynchronous assertion
=====================  ===========================================================================

Table 5 compares each unit's planned size with the first synthesis of the full RTL (hierarchical, delay-driven
mapping at the slow corner, before scan; run 001 in runs/). The flat netlist that the flow places has 83,791
cells and 0.541 mm2 of cell area, because flattening shares logic across the hierarchy. The count is more than
twice the planned 38,000, while the area is only 18% above the planned 0.46 mm2: the delay-driven mapping
builds the adders and comparators from many small cells. The size that the floorplan and the limits use is
therefore the synthesized area, and the planned count is corrected to about 84,000 cells. The largest
departures have their own causes. The scheduler keeps 64 sorted spans with their insertion multiplexers, the
peak unit keeps two score rows and compares 16 neighbours a cycle to finish within about 11 cycles, and the
eight lanes hold two accumulators and two pipeline stages each. No function was cut and nothing was added to
reach a size. ``LANES`` stays 8.

=====================  ========  ===========================
Unit                   Planned   First synthesis (cells)
=====================  ========  ===========================
``cdm_cmd_rx``         600       2,293
``cdm_projector``      4,500     7,346
``cdm_mult``           2,500     7,380
``cdm_pix_rx``         700       817
``cdm_strip``          1,200     640
``cdm_sched``          3,500     12,807
``cdm_template``       2,500     7,156
``cdm_corr`` (lanes)   16,000    40,214
``cdm_peak``           2,000     13,691
``cdm_matcher``        3,000     8,997
``cdm_ring``           800       2,748
``cdm_frame_ctrl``     700       1,554
Total, hierarchical    38,000    105,937
Total, flat            38,000    83,791
=====================  ========  ===========================

5.1 Unit boundaries
-------------------

The signals below cross between the four groups of units. All are on ``clk``, active high, and driven from
flip-flops unless noted. A *pulse* is high for one cycle.

Frame control to the other units (from ``cdm_frame_ctrl``):

======================  =====  ======================================================================
Signal                  Width  Meaning
======================  =====  ======================================================================
``phase``               2      0 idle, 1 B, 2 C, 3 D (Table in section 2)
``proj_start``          pulse  start B; the projector reads the stored command
``frame_start``         pulse  start C; ``frame_stale`` says whether pixels are dropped
``frame_stale``         1      the frame has no command (held through C and D)
``match_start``         pulse  start D
``cfg_*``               -      per-frame configuration (interface Table 6), stable from B to D
======================  =====  ======================================================================

Other signals between groups:

===========================  =====  ==========  =======================================================
Signal                       Width  From        Meaning
===========================  =====  ==========  =======================================================
``cmd_open``                 1      cmd_rx      a command is being received
``cmd_valid``                1      cmd_rx      a valid unused command is stored
``cmd_take``                 pulse  frame_ctrl  marks the stored command used (with ``proj_start``)
``cmd_*_inc``                pulse  cmd_rx      accepted, discarded, overwritten counts
``pose_*``                   -      cmd_rx      pose registers (R, t, S), stable while B runs
``proj_done``                pulse  projector   B finished; ``list_count`` is final
``list_count``               7      projector   windows listed, 0 to 64
``unlisted_count``           8      projector   craters not listed this frame
``list_full_count``          8      projector   craters not listed because the list was full
``win_insert``               pulse  projector   window listed: ``win_index``, ``win_xw``, ``win_y0``
``frame_a8`` ... ``nz2``     9      projector   frame constants (section 4.1)
``sof_waiting``              1      pix_rx      a beat with ``pix_tuser`` waits at the port
``frame_ended``              1      pix_rx      the frame in C has ended (held until the next start)
``frame_short``              1      pix_rx      the frame was short (valid with ``frame_ended``)
``rows_done``                10     pix_rx      rows received whole, 0 to 512
``rows_free_below``          10     sched       rows below this number are released
``win_valid``/``win_ready``  1      sched/X     next window in y0 order: ``win_index``, ``win_xw``, ``win_y0``
``win_finished``             pulse  peak        a window's word 0 has been written
``all_finished``             1      sched       every listed window is finished
``strip_rd_*``               -      corr        strip read: valid, start row, column word
``strip_rd_data``            256    strip       eight words, macro m in bits 32m+31:32m
``match_done``               pulse  matcher     end-of-frame record taken
===========================  =====  ==========  =======================================================

The catalog macro's single port is the command receiver's outside B and the projector's in B. Port 0 of the
window-list macro is the projector's in B and the correlator's in C. Port 1 is the correlator's in C and the
matcher's in D, and the matcher may also read through port 0 in D. The top selects them by ``phase``.

5.2 Window handling in C
------------------------

``cdm_sched`` holds the listed windows' spans sorted by y0, later insertions after earlier ones of the same
y0, and offers them in that order on ``win_valid``. The correlator group takes one at a time into its spare
template buffer, reading word 0 for a. It starts a prepared window once y0 + 31 <= ``rows_done``. When the
frame has ended and y0 + 31 > ``rows_done``, it retires the window instead, writing status 2. Either way it
pulses ``win_finished``. Row *y* is released once every window with y0 <= *y* is finished, and the pixel
receiver writes row *y* + 32 only after that. ``rows_free_below`` follows a ``win_finished`` pulse in
the next cycle. The scheduler reads the y0 of the oldest unfinished entry and of the one after it
on indices taken from its finished count alone, and ``win_finished`` and the list clear only choose
between the two.

A listed window is sorted in one cycle after its ``win_insert`` pulse. Each group of eight entries
compares against its own registered copy of the window's y0, because the list spans about 900 um and
one register could not reach its 576 compare inputs within the period. The projector lists its last
window four cycles before phase C begins, so the offer side never sees the delay, and an assertion
holds the insertion stage empty in phase C and at a list clear. The head of the list is read through a
one-hot copy of the offer count, whose bits each select only their own entry.

5.3 Strip addressing
--------------------

Row *r* of the frame is held in strip macro *r* mod 8 at word 128 ((*r* div 8) mod 4) + *c* for column word
*c*. A strip read names a start row *s* and a column word *c*. Macro *m* then reads row *s* + ((*m* - *s*) mod 8)
of the eight rows from *s*, and the correlator rotates its template tile rows to match instead of rotating the
256 pixel bits. A read presented by the correlator's flip-flops in cycle *t* is registered per macro at the end
of *t*, taken by the macros at the end of *t* + 1 and captured at the end of *t* + 2, so ``strip_rd_data`` holds
it in cycle *t* + 3. This is the read lag of three cycles in Table 7. A beat is written to its macro in the cycle after it is taken, and its row counts in
``rows_done`` one cycle later.

6 Memories
==========

Table 6 gives the ten macros. Port 0 is read-write and port 1 read-only. Each macro registers its inputs on
the rising edge and gives read data after the falling edge.

=============================  ====================================  ======================================
Instance                       Macro                                 Contents
=============================  ====================================  ======================================
``u_strip.g_bank[m].u_ram``    sky130_sram_2kbyte_1rw1r_32x512_8     Rows r with r mod 8 = m, four slots
``u_catalog``                  sky130_sram_2kbyte_1rw1r_32x512_8     Catalog, word 4k + n is crater word n
``u_windows``                  sky130_sram_1kbyte_1rw1r_32x256_8     Window list, Table 2
=============================  ====================================  ======================================

7 Correlator schedule
=====================

A window is 16 rows of positions (*py*) by two template bands (*jb*), each band eight rows from
y0 + *py* + 8 *jb*. For each band the correlator reads column words *xw* to *xw* + 7 into a six-word operand
buffer, one a cycle with no gap between bands, and runs eight passes in the order (*h*, *ib*) = (0,0), (0,1),
(0,2), (0,3), (1,0), (1,1), (1,2), (1,3). Pass (*h*, *ib*) selects words 2 *h* + *ib* to 2 *h* + *ib* + 2 as an
11-column window, and lane *l* takes columns *l* to *l* + 3 of it against template tile (*ib*, *jb*), which is
template columns 4 *ib* to 4 *ib* + 3 and rows 8 *jb* to 8 *jb* + 7. Lane *l* accumulates position
(8 *h* + *l*, *py*) in accumulator *h*. The 11-column window's multiplexers select on *h* through one copy for each macro row, loaded
a cycle ahead, and the peak unit's lower-row and centre-row window multiplexers each count chunks in a copy of
their own. One register had driven every select across the correlator, and its wire cost about 3.5 ns on
global-route parasitics (run 010). Synthesis keeps these copies apart (the ``replica`` attribute), and
assertions hold each copy equal to its original. A copy in each lane, with each lane selecting from the
operand buffer itself, doubled the operand wiring and left global route congested (run 011). The
accumulate controls ``acc_half_q`` and ``acc_first_q`` had driven all 288 accumulator selects of the
eight lanes (run 020), so lanes 1 to 7 take copies of their own, kept apart and checked in the same way,
and lane 0 takes the originals. Pass *k* of a band runs two cycles after word *k* of that band is
usable. The pass controls travel with the data, and one stall holds reads and passes together.

The peak unit takes a score row in four chunks of four columns, one a cycle. Each chunk's neighbour flags
and its two six-column windows are registered before the block selection, so the selection and the
merge into best and second run one cycle behind the comparisons. This adds one cycle from a window's last
score row to its write-back and none to the window rate.

Table 7 derives the window time.

=========================================  ======
Step                                       Cycles
=========================================  ======
Strip reads and passes (32 bands x 8)      256
Lead of passes over reads                  2
Read lag (address flop, macro, capture)    3
Adder tree                                 2
Accumulate                                 1
Peak, subpixel fit and write-back          about 11
Start                                      1
Total, first read to write-back            about 276
=========================================  ======

An assertion in ``cdm_corr`` holds every window to 280 cycles from its first strip read to its write-back.
The window time does not depend on pixel data.

8 Budgets
=========

Table 8 gives the timing budgets at the slow corner (ss, 1.60 V, 100 C). Scan flip-flops
(``sdfxtp_1``: clock to output 0.7 ns, setup up to 0.45 ns), 0.7 ns of skew, 0.4 ns setup uncertainty and a 5%
late derate are included.

===============  =========================================================================  ==========
Budget           Derivation                                                                 Result
===============  =========================================================================  ==========
Logic stage      (13.333 - 0.4 - 0.7 - 0.45 - 0.7) / 1.05                                   10.5 ns
Strip read       6.667 - 0.4 - 0.58 (macro, typical x 1.1) - 0.45 - 0.35 skew               4.9 ns
Port paths       13.333 - budget - 0.4 - 0.7                                                pix 6.9,
                                                                                            cmd 5.5,
                                                                                            match 6.2 ns
Ring ports       40 - 16 - 0.4 - 0.7                                                        22.9 ns
Clock insertion  hub 0.4, gate 0.6, shared 0.7, tap 0.55, receiver 0.3, leaves 0.85         3.4 ns
===============  =========================================================================  ==========

The strip read is met by placing the capture flip-flop, or a buffer, within 100 um of each ``dout1`` pin, so
the pin's 27.6 fF load limit holds. The insertion budget counts the stages of the latest sink at ss on
run 040's route (3.443 ns), behind a shared buffer of ``u_cg_corr`` that drives 7 tap buffers over
1,340 um. A leg's delay is set by its driver, which takes about 0.45 ns lightly loaded and 0.9 ns
driving a leg that the router lengthened to 2,900 um, so the tree keeps every leg near its span rather
than budgeting for detours. The scheduler's pick is the head of a list kept sorted on insertion, so it
needs one 9-bit compare per entry and no 64-way search.

9 Floorplan
===========

The die is a 3:2 rectangle of 3,337.30 x 2,222.24 um, sized at RTL freeze from the synthesized netlist for a
starting utilization of 45%, standard cells plus macros over the core. The outline has been fixed since, so
the sign-off power sources keep their straps, and the present netlist starts at about 45.2%. From south to north the core holds an 80 um write channel, the south strip
row (R0), a 300 um central channel, the north strip row (MX), an 80 um write channel, the logic band, the
catalog and window-list macros, and an 80 um channel along the north edge. Each strip row is four macros with
60 um gaps. Both rows' read faces face the central channel, which holds the strip capture flip-flops, the
operand buffer and the lanes' adder trees. Placement puts the lanes' accumulators and the peak unit in the
logic band north of the north row, and no placement region moves them, for the reason given in section 9.1. The gaps carry the read addresses, the clock trunks and every
net between the central channel and the logic band, so soft placement blockages keep logic out of them and
still admit repair buffers. Logic placed there in the first routing trial overflowed global routing in the
gaps. Macro top edges lie 0.8 um above a multiple of the 6.9 um gcell, except the south row's, which lie
0.4 um above one, so that the macro's obstruction ends below the gcell row that its read-face pins enter.
The global router takes every vertical track of a gcell row that an obstruction reaches into. The pixel
pins are on the west edge at the height of the central
channel, the command pins on the north edge, the match pins on the east edge beside the matcher, and the
ring, scan, clock and reset pins on the south edge. Signals route on met1 to met4. The power grid uses met4
and met5.

9.1 Crossings of the strip rows
-------------------------------

A net between the central channel and the logic band crosses the north strip row in one of its three gaps
or past one of its ends. Table 9 gives the signal nets that cross each gap and row end at the row's
mid-height, counted on the routed database of run 020 (run 027), against the vertical tracks there. A track
is free when no power strap, power via or clock wire takes it anywhere over the row's height. Met3 runs
along a gap and carries only the jogs between the vertical tracks. Each gap holds 131 met2 and 65 met4
tracks, and each row end 439 and 219.

==================  =====  =========  =========  ===========  ======================================
Gap or row end      Nets   met2 free  met4 free  Clock wires  Largest groups of nets
                           (used)     (used)
==================  =====  =========  =========  ===========  ======================================
North, west end     43     376 (39)   178 (4)    2            Strip writes 31
North, banks 4-5    127    117 (88)   51 (39)    7            Strip writes 42, lane trees 27,
                                                              scan enable 23
North, banks 5-6    62     67 (51)    16 (10)    90           Lane trees 36, scan enable 15
North, banks 6-7    123    116 (88)   44 (35)    15           Lane trees 48, scan enable 20,
                                                              template 10
North, east end     2      376 (2)    171 (0)    10           Ring 2
South, west end     4      376 (4)    180 (0)    0            Strip 2, pixel intake 1
South, banks 0-1    58     118 (49)   51 (9)     6            Scan enable 17, strip writes 16
South, banks 1-2    73     116 (64)   51 (9)     6            Strip writes 28, scan enable 16
South, banks 2-3    19     118 (10)   56 (1)     1            Scan enable 6, strip writes 4
South, east end     2      376 (2)    181 (0)    0            Ring 2
==================  =====  =========  =========  ===========  ======================================

The middle north gap is narrowed by the clock and not by signals. Most trunks from the hub to the taps in
the logic band leave northward through it, so it carries 90 of the 124 clock wires that cross the north
row, on 50 of its met2 and 40 of its met4 tracks. The outer north gaps use about three quarters of their free
tracks, and the row ends are almost empty. The lane trees' nets run to the lanes' accumulators
(``high_q``, ``low_q``), which placement puts in the logic band beside the peak unit, contrary to the
plan above. The accumulators feed the peak unit 288 score bits, and the lane trees feed them 104, so the
band edge already falls on the narrower bus. The peak unit with the accumulators joins the rest of the
design through about 340 nets, and it would raise the central channel's cell area from 34% to 49%, so the
crossing count does not favour moving it. The clock figures of Table 9 come from the tree before run 024.
From run 039 on, the clock crosses the north row in 16 nets, 3, 7 and 6 through the west, middle and east
gaps, in place of one leg for each of the 126 northern taps.

10 Clocks, power and test
=========================

``clk`` enters on the south edge below the clock hub in the central channel. A trunk of ``clkbuf_16`` stages
runs from the pin to the hub, where seven clock gates (``cdm_clock_gate``) drive the units of Table 10. Port
front ends, phase control and synchronizers are ungated.

Each gate drives two ``clkbuf_16`` roots beside it, one for its western and one for its eastern taps in
the central channel and the south, and the ungated sinks get a pair of roots of their own at the hub. The
sinks of each branch are split into groups of at most 160, with macro clock pins apart from registers,
since the tree builder gives macros shallower trees. A leg runs from a root to each group's tap, with a
repeater every 2,400 um. Taps north of the north strip row hang instead on a crossing buffer: the gate
drives one ``clkbuf_16`` beside it for each of the row's three gaps that its northern taps use, and that
buffer drives the tap buffers at the gap's north mouth, from which the legs run to their taps. The
stage count is that of a root. Run 038 ran a leg from the hub to each of its 126 northern taps, the
global router took the overflow round the macros, and the longest legs came out at up to 2.4 times their
span. A leg or crossing longer than 200 um carries the ``clock_trunk`` rule (0.6 um wide on met4; met3
keeps its 0.3 um width). A router that reads a routed database takes the stored met4 legs at 0.3 um, so
every later routing session raises the rule's met4 spacing to 0.45 um. The tree builder grows the leaves
from each tap. Registers on port paths get taps of their own, balanced to their clock's mean arrival, since the
port budgets count from it. Clock delay cells at the far end of the earlier legs bring every other group to
the latest. ``ring_clk`` is built the same way from its own pin. The tree builder's own double-spacing rule
is taken off before global routing, because the router could not route the pin-to-hub trunk with it at the
gate pins (GRT-0273).

Table 10 lists the gates.

==================  =====================================  ===============================
Gate                Units                                  Enabled
==================  =====================================  ===============================
``u_cg_intake``     pix_rx frame logic, strip writes       in C
``u_cg_corr``       template, corr, lanes, peak            in C
``u_cg_sched``      sched                                  in B and C
``u_cg_proj``       projector, multiplier                  in B and D
``u_cg_match``      matcher                                in D
``u_cg_cmd``        command parser and pose registers      while a word waits or a command is open
``u_cg_status``     ring transfer registers, frame         in any cycle in which one of them loads
                    configuration, tag, number, counters
==================  =====================================  ===============================

Every flip-flop is scan-replaced and stitched into eight chains, 0 to 6 on ``clk`` and 7 on ``ring_clk``.
In ``test_mode`` the clock gates are forced open by ``scan_en`` or ``test_mode`` and the internal resets
follow their pins.
