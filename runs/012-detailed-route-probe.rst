.. ------------------------------------------------------------------------------
.. 012-detailed-route-probe.rst  Detailed route of trial q3 and layer trials
.. ------------------------------------------------------------------------------

=====================================================
Runs 012, 014 and 015: first detailed routes, and met1's real share
=====================================================================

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
after four, the route would not end in useful time.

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

The same two kinds of trial on the clock-tree database of run 013 (RTL 9f628a8), 4 threads:

=====  ====================  =========  =========  ========  ======================================
Trial  met1, met2, met3,     Congested  Wire (m)   Time      Share of the demand on met1
       met4                  gcells                (min)
=====  ====================  =========  =========  ========  ======================================
013    0.15 0.10 0 0         0          8.42       3.5       42% (404k of 969k gcell tracks)
r2b    0.35 0.20 0.05 0      430        9.53       11.3      35%
r2c    0.30 0.10 0 0         1          8.79       6.5       36%
=====  ====================  =========  =========  ========  ======================================

Trial r2c left one vertical gcell short, at x = 1,500 um, y = 1,200 um (the north strip row's top face),
after 15 extra iterations.

Run 014 took r2c's setting, 0.30 on met1, through the whole global-route stage on the same clock-tree
database, 4 threads: 0 congested gcells in 7.2 minutes (8.82 m, 36% of the demand on met1), then repair
(14.8 minutes) and a second route (0 congested gcells, 8.73 m). Against run 013 (0.15 on met1):

================================  ===================  ===================
On global-route parasitics        Run 013, met1 0.15   Run 014, met1 0.30
================================  ===================  ===================
Setup before repair (TNS)         -2.129 (-287.4) ns   -3.447 (-667.1) ns
Slew and capacitance misses       1,951 and 482        2,609 and 556
Setup after repair (TNS)          -0.941 (-59.05) ns   -0.910 (-1.564) ns
Hold after repair (TNS)           -0.138 (-4.58) ns    -0.453 (-24.62) ns
Slew and capacitance misses       194 and 34           197 and 39
================================  ===================  ===================

The longer first routes cost setup before repair, but repair then left almost nothing: two paths
(``u_template.tile_q[40]`` to a lane's ``part_q``, -0.910 ns, and the peak unit's candidate stage,
-0.215 ns). Hold after the second route is worse, since repair fixes hold with 0.1 ns of margin on the
first route's parasitics. The flow now uses 0.30 on met1; its setup floor stopped run 014 as well.

Over the whole core, trial b uses only 34% of its derated tracks (met4 17%). Its 333 congested gcells
lie between x = 1,000 and 2,250 um, at the south row's read face (y about 500 um) and in and above the
north strip row (y 1,000 to 1,250 um). The block therefore has the tracks it needs, but not where the
placer puts the correlator: the fix is to spread that logic, and its wiring, over more of the core and
to give met1 the adjustment that detailed routing can meet, not a lower adjustment.

Run 015 routed run 014's database in detail (the stage's repaired and rerouted database, written by its
setup floor, without the stage's antenna repair), with ``flow/route.tcl`` of 80c8101 and 14 threads, as a
second probe. It was stopped after iteration 2, so it wrote no database.

=========  ===========  ==================  =========================================================
Iteration  Time (min)   Violations after    Largest kinds
=========  ===========  ==================  =========================================================
0          13.8         115,217             met1 shorts 50,090, met3 shorts 21,867, met2 shorts 11,124
1          15.0         72,016              met1 shorts 46,006, met1 spacing 8,548, met2 shorts 6,991
2          11.7         69,997              met1 shorts 44,528, met1 spacing 8,125, met2 shorts 7,484
=========  ===========  ==================  =========================================================

After iteration 0 met1 held 2.68 m of 7.19 m (37%, against 42% in run 012), met3 1.97 m and met4 0.48 m.
Against run 012 the violations after iterations 0 to 2 fell by a third, by half and by half, and met1
shorts by half, but iteration 2 gained only 3%, and met1 shorts remain most of the violations, so met1's
share is still above what the router can realize there. The next step is to take more of the central
channel's horizontal demand off met1 without overflow at the strip rows, by spreading its logic.
