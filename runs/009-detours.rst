.. ------------------------------------------------------------------------------
.. 009-detours.rst      Second make signoff and the detours behind a clean global route
.. ------------------------------------------------------------------------------

====================================================
Run 009: a clean global route with 8 ns of detours
====================================================

Run 009 is ``make signoff`` from a clean checkout of commit a197196 (the south row's read-face offset and 50
congestion iterations, run 008), 8 threads. Synthesis, placement and the clock tree ran as before. Global
route finished with no congested gcell, and then the timing on its parasitics fell apart:

==================================  ===========  ==========  ===========  ==========  ==========
Stage                               Setup WNS    Setup TNS   Hold WNS     Slew        Capacitance
                                    (ns)         (ns)        (ns)         misses      misses
==================================  ===========  ==========  ===========  ==========  ==========
Placement (estimated wires)         -0.080       -0.149      +0.141       -           -
Clock tree (estimated wires)        +0.132       0.000       +0.100       1           1
Global route, 50 iterations         -7.792       -1196.1     -0.815       2,109       419
After repair_design                 -4.525       -598.9      -            -           -
==================================  ===========  ==========  ===========  ==========  ==========

``repair_timing`` then stopped the stage in incremental mode:

::

    [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (343, 76) usage=65535 limit=2200

The worst path ends in a lane's partial-sum register. Its last net runs 800 um along the central channel
between two cells 41 um apart in y, and carries 0.448 pF, against 0.13 pF on estimated wires. Its route
guides leave the central channel through the gap between banks 0 and 1, run east along the south write
channel at y = 48 um and come back up through the gap between banks 1 and 2. Summed over all nets, the
guides of a 20-iteration route of the same database were 1.53 m longer than the nets' half-perimeters
(6.34 m against 4.95 m), 0.84 m of it on 1,042 nets that were each more than 300 um out of their way.

The cause is the horizontal capacity of the central channel. Counting only the nets whose pins all lie in
the channel, a vertical cut at x = 1,500 um is crossed by 816 nets, where the channel's 43 gcell rows give
the router about 900 horizontal tracks (17 to 22 a gcell in its congestion report). The logic of the
channel sits between x = 900 and 2,500 um, and the cuts outside that span carry under 250 nets. A route
with 20 iterations left 3 gcells congested and also detoured (setup -6.26 ns), so the iterations only
decide how far the detours go. Run 010 records the trials that followed.

Not run: detailed route, GDS and the sign-off command, since the flow stopped at global route. The project
checks that ``make signoff`` starts beside the command did not run either.
