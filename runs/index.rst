.. ------------------------------------------------------------------------------
.. index.rst            Run table of the cdm block
.. ------------------------------------------------------------------------------

=================
Spittal-CDM: runs
=================

1 Run table
===========

Table 1 lists the runs that decided something. Timing is at ss_100C_1v60 with 5% OCV, 0.4 ns setup
uncertainty, scan flip-flops and ideal clocks (placement), and hold at ff_n40C_1v95. Area is standard-cell
area without taps. A dash marks a figure that the stage does not give.

=====  ==============  ===========  =========  ========  ===========  ========  =====  ==========  ===============
Run    RTL commit      Stage        WNS (ns)   TNS (ns)  Hold (ns)    Overflow  DRC    Cells       Cell area (um2)
=====  ==============  ===========  =========  ========  ===========  ========  =====  ==========  ===============
001    2fe0070         synthesis    -          -         -            -         -      83,791      541,138
002    2fe0070         placement    -0.349     -229.8    +0.175       -         -      -           -
003    2fe0070         placement    -0.323     -0.515    +0.148       -         -      -           -
004    2fe0070         placement    -0.069     -0.069    +0.151       -         -      -           -
=====  ==============  ===========  =========  ========  ===========  ========  =====  ==========  ===============

Bench and sign-off function runs are recorded in the same way in Table 2.

=====  ==============  ================================================  ==========================================
Run    RTL commit      Command                                           Result
=====  ==============  ================================================  ==========================================
B01    2fe0070         signoff run --only lock,design,bench,mutants      bench 9 runs pass, window_cycles 257;
                                                                         mutants 25 of 30 and 16 of 20 (fail)
B02    2fe0070         the same, after the targeted frames (ed50cc5)     mutants 28 of 30 and 18 of 20 (pass)
B03    2fe0070         signoff run --only coverage                       lines 99.94%, branches 99.46% (pass)
B04    2fe0070         signoff run --early build/flow/3_place.odb        lock, sdc, constrained, exceptions,
                                                                         placement (taps) pass
=====  ==============  ================================================  ==========================================

2 Records
=========

- 001-first-synthesis.rst: cell count by unit against the plan.
- 002-first-placement.rst: placements of the full RTL (runs 002 to 004) and the repairs between them.
- 003-mutants.rst: surviving mutants and the frames added for them.
