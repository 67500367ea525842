.. ------------------------------------------------------------------------------
.. 008-read-face.rst    The south read face and the router's obstruction rows
.. ------------------------------------------------------------------------------

=============================================
Run 008: the south read face in global route
=============================================

Run 007 left 70 of 74 congested gcells in the gcell row from 510.6 to 517.5 um, just above the south
strip row's read face, where the router gave most gcells a vertical capacity of 0 or 1. The macro's LEF
obstruction on met1, met2 and met4 ends 0.62 um below its top edge (415.92 of 416.54 um), and the dout1
pins run on met4 from 415.48 um to the edge. With the top edge 0.8 um above a gcell line, the
obstruction reaches 0.18 um into the gcell row of the pins, and the router takes that whole row's
vertical tracks from it. The raised trial of run 007 (obstruction 1.12 um into the row) did the same.
The north row's read face is its bottom edge, where the router blocks no row beyond the obstruction.

The trials below read the clock-tree database of trial p1 (run 007), moved the four south macros by the
amount given, and ran global route alone (3 threads, adjustments 0.25, 0.15, 0 and 0).

==========================  ================  =============  ==============  ===========
Shift of the south row      Obstruction top   Iterations     Adjust. met1,   Congested
(um)                        above the line                   met2            gcells
==========================  ================  =============  ==============  ===========
0 (trial p1, run 007)       +0.18             20             .25 .15         74
+2.0                        +2.18             20             .25 .15         57
-0.4                        -0.22             20             .25 .15         3
-1.0                        -0.82             20             .25 .15         5
-3.0                        -2.82             20             .25 .15         19
-0.4                        -0.22             50             .25 .15         0
-0.4                        -0.22             20             .20 .12         0
==========================  ================  =============  ==============  ===========

At -0.4 um none of the 3 gcells left lies at the read face (two horizontal in the central channel, one
vertical at the mouth of the gap between banks 1 and 2). At -1.0 um the pins lie wholly in the gcell
row under the line and one read-face gcell came back. The flow now places the south row's top edge
0.4 um above a 6.9 um line (commit 0f060fc) and runs 50 extra iterations (commit a197196), which took
4.2 minutes against 3.5 for 20. Lower adjustments also cleared the gcells, but they take the margin
from detailed routing, so they were not taken.

Not run here: timing, which these trials did not change, and detailed route. Run 009 is the whole flow
with both changes.
