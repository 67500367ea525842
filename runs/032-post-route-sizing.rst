.. ------------------------------------------------------------------------------
.. 032-post-route-sizing.rst  Post-route upsizing and hold trial on run 030
.. ------------------------------------------------------------------------------

====================================================================
Run 032: post-route upsizing and hold repair on run 030's route
====================================================================

Run 030's routed setup miss (-1.115 ns on the route's extraction) runs through buf_4 and buf_6 drivers of
0.3 pF nets at 1.0 to 1.4 ns slew. Run 032 tried a post-route stage that only upsizes cells and swaps
pins for setup, with no new buffer, and then repairs hold, on run 030's route database, with 2 threads.
It was ``flow/post_route.tcl`` of commit 37a01e8 with three changes: ``global_route -start_incremental``
ahead of the repairs, ``repair_timing -setup -sequence sizeup,swap`` (0.1 ns margin, buffering, cloning
and buffer removal off) before the hold repair, and ``global_route -end_incremental`` in place of the
full global route. The trial script was not committed.

1 Results
=========

=========================================  ============================================
Figure                                     Run 032
=========================================  ============================================
Setup at ss before, on the route's SPEF    -1.115 ns (81 endpoints)
After upsizing, resizer's estimate         +0.101 ns, 54 cells upsized, 2 pin swaps
Hold repair                                101 cells added (the resizer reports 1)
Legalization                               23 cells moved, every other cell locked
Incremental global route                   0.1 min
Detailed route, 2 threads                  7,543 / 5,639 / 5,207 / 3,744 / 3,426 / 3,177 /
                                           3,024 / 2,905 / 2,876 / 2,857 violations
=========================================  ============================================

The upsizing alone would meet setup on the resizer's estimate, which times the changed nets on their
Steiner trees. Without ``-start_incremental`` the first try of this trial crashed in the global router's
callback on the first ``swapMaster``:

::

    2# grt::GlobalRouter::addDirtyNet(odb::dbNet*) in /usr/local/bin/openroad.bin
    3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*) in /usr/local/bin/openroad.bin
    4# odb::dbInst::swapMaster(odb::dbMaster*) in /usr/local/bin/openroad.bin

As in run 030's post-route stage, the resizer takes the wires off the nets that it changes, so the
stage's own count of nets to reroute reads zero, and the router stopped once with DRT-1231 on
``u_ring.status_copy_q[33]`` RESET_B, a pin of a net that no repair touched. The route was stopped after
ten iterations (about 55 minutes), still near 2,900 violations and falling by under 2% an iteration. The
route stage's antenna rounds, which also add cells with every other cell locked but run no global route,
ended clean from 33,105 violations in 14 iterations.

2 Not run
=========

No database was written, so no extraction, routed timing or sign-off exists for this trial. Why the
router does not clear the violations around the added and resized cells was not found.
