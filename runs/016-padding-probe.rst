.. ------------------------------------------------------------------------------
.. 016-padding-probe.rst  Cell padding, where the router's violations lie, and a lower density
.. ------------------------------------------------------------------------------

=======================================================================
Runs 016 and 018: cell padding, the violations' location, density 0.28
=======================================================================

Run 016: one free site beside every cell
========================================

Runs 012 and 015 ended with most of the detailed router's violations as met1 shorts. Commit 6530835
makes detailed placement keep one free site on each side of every cell (``set_cell_padding`` in
``flow/setup.tcl``, called by the placement, clock-tree, global-route and route stages), so that the
router has room beside each cell's pins. The placer's own density target does not read the padding.

The clock-tree database of run 017 (RTL 9f628a8, flow 6530835, 14 threads; the pass of
``runs/017-first-full-pass.rst``) was routed globally with the flow's adjustments (0.30 and 0.10 on met1
and met2, 0 above; 4 threads, first route only) and then in detail with ``-droute_end_iter 1``, 8
threads, as a probe. It wrote the router's report but no database.

=========================  ============================  ============================
Figure                     Run 015 (no padding)          Run 016 (one site each side)
=========================  ============================  ============================
Global route               0 congested gcells, 8.82 m    0 congested gcells, 8.96 m
Demand on met1             36%                           36% (369,738 of 1,028,948)
Violations, iteration 0    115,217 (13.8 min, 14 thr.)   110,398 (10.3 min, 8 threads)
Violations, iteration 1    72,016                        66,792 (11.2 min)
met1 shorts, iteration 1   46,006                        40,538
=========================  ============================  ============================

The padding removed 7% of the violations and 12% of the met1 shorts after iteration 1: pin access at
abutting cells is a small part of the problem. After iteration 1 the kinds were met1 shorts 40,538, met1
spacing 7,508, met2 shorts 7,700, met3 shorts 4,419, met3 spacing 3,372 and met2 spacing 2,819.

Where the violations lie
------------------------

The router's report groups the violations into 20,140 markers. By the floorplan's bands (specification,
section 9; y in um from the die's south edge):

==============================================  =========
Band                                            Markers
==============================================  =========
Logic band (y 1,309 to 1,709)                   13,313
Central channel (y 511 to 812)                  5,441
Top row, beside the catalog and window list     1,130
North write channel                             198
Elsewhere                                       58
==============================================  =========

Markers in 250 um squares, x across, y up (the columns and rows name each square's west and south
edge):

::

    y\x      0    250    500    750   1000   1250   1500   1750   2000   2250   2500   2750   3000
    2000     0      0      0      0      0      1     24      3      4     20     29      8      0
    1750     0     35     61     14      0      0    232      0      0    117    173     36      0
    1500     0    431   1357   1120    153    369   1292   1048    426    176    138     94     48
    1250     1    457   1825   1255     79    644   1334   1088    383     92     25      7      2
    1000     1      1      0      1      2      1     38      2      0      3      0      0      0
     750    21     47    104    114    160    119    275     58     84     70     16      5      0
     500     0    141    547    733    910    346    496    179    719    233     95     10      0

Two thirds of the markers lie in the logic band, in two places: x 250 to 1,000 um, where the placed
picture shows the scheduler, and x 1,250 to 2,000 um, below the gap between the catalog and window-list
macros where the command intake, the projector and the multiplier meet. The central channel, which had
been taken for the cause, holds a quarter. The cause is therefore local wiring density in the logic
band's hot spots, more than the strip outputs' fan-out across the central channel.

Run 018: placement density 0.28
================================

The same synthesis and floorplan as run 017 (commit 6530835), placed at a density of 0.28 in place of
0.35 in a copy of the tree, then the clock tree, a first global route with the flow's adjustments and a
detailed-route probe of two iterations, as in run 016 (4 threads to the clock tree, 5 in the router).

==========================  =========================  =========================
Figure                      Density 0.35 (016, 017)    Density 0.28 (018)
==========================  =========================  =========================
Setup after placement       +0.783 ns                  +0.127 ns
Setup after the clock tree  +0.351 ns                  +0.077 ns
Global-route demand         1,028,948, met1 36%        1,095,232, met1 37%
Setup on its parasitics     -3.041 ns (TNS -707.9)     -4.02 ns (TNS -1,188)
Violations, iteration 0     110,398                    105,789
Violations, iteration 1     66,792                     59,171
==========================  =========================  =========================

Spreading the whole block took 11% of the violations after iteration 1, at 0.66 ns of setup after
placement and 1 ns on the global router's parasitics, since every net grows while the hot spots stay
where their logic is. The density stays at 0.35.

A global route with higher adjustments inside the logic band only (0.50 on met1 and 0.30 on met2 between
y = 1,300 and 1,720 um, as a region adjustment) was stopped after 22 minutes without a result, against
3.7 minutes for the first route of the flow's setting.
