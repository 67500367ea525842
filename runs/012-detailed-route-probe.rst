.. ------------------------------------------------------------------------------
.. 012-detailed-route-probe.rst  Detailed route of trial q3 and layer trials
.. ------------------------------------------------------------------------------

=====================================================
Run 012: first detailed route, and met1's real share
=====================================================

Trial q3 of run 010 (RTL e90b9bd, placement density 0.35, global-route adjustments 0.15 and 0.10 on met1
and met2, 0 on met3 and met4) had passed the whole global-route stage: repair, a second route with no
congested gcell and antenna repair, at setup -1.165 ns on global-route parasitics. Its database was
routed in detail with ``flow/route.tcl`` as committed (``-droute_end_iter 40``), 7 threads, as a probe
of run time and convergence. The 0.2 ns setup floor of that stage was left out for the probe, which
wrote no database and was stopped after four iterations.

=========  ===========  ==================  =========================================================
Iteration  Time (min)   Violations after    Largest kinds
=========  ===========  ==================  =========================================================
0          40.5         171,310             met1 shorts 96,383, met3 shorts 20,343, met2 shorts 16,992
1          29.4         143,067             met1 shorts 97,440, met1 spacing 14,763
2          22.4         135,960             -
3          45.3         57,783              met1 shorts 33,469, met2 shorts 9,236, met1 spacing 7,981
=========  ===========  ==================  =========================================================

After iteration 0 the router had drawn 7.12 m of wire, 3.01 m of it on met1, 2.06 m on met2, 1.69 m on
met3 and 0.36 m on met4. The global router gives met1 1.47 million horizontal gcell tracks (1.19 million
after its own derating, against 0.94 million on met3), so with an adjustment of 0.15 it plans 42% of all
wire on met1, which cell pins, rails and cell obstructions leave mostly unusable. Most violations are
met1 shorts along those planned paths. At about 30 to 45 minutes an iteration and 58,000 violations
after four, the route would not end inside a working session.

Two global routes of the same clock-tree database with higher adjustments (15 extra iterations, 3
threads, first route only) moved that demand up, but neither was free of overflow:

=====  ====================  =============  =========  ========  ==================================
Trial  met1, met2, met3,     Total          Wire (m)   Time      Overflow by layer
       met4                  overflow                  (min)     met1, met2, met3, met4
=====  ====================  =============  =========  ========  ==================================
q3     0.15 0.10 0 0         0              8.60       3.1       0, 0, 0, 0
a      0.50 0.30 0.10 0      12,992         10.62      19.3      2,811, 2,545, 4,004, 3,632
b      0.35 0.20 0.05 0      3,374          9.73       11.9      84, 61, 786, 2,443
=====  ====================  =============  =========  ========  ==================================

Over the whole core, trial b uses only 34% of its derated tracks (met4 17%). Its 333 congested gcells
lie between x = 1,000 and 2,250 um, at the south row's read face (y about 500 um) and in and above the
north strip row (y 1,000 to 1,250 um). The block therefore has the tracks it needs, but not where the
placer puts the correlator: the fix is to spread that logic, and its wiring, over more of the core and
to give met1 the adjustment that detailed routing can meet, not a lower adjustment.
