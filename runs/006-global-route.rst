.. ------------------------------------------------------------------------------
.. 006-global-route.rst  Global routing trials and the first make signoff
.. ------------------------------------------------------------------------------

====================================================
Run 006: global route and the first ``make signoff``
====================================================

Trial on the first placement
============================

The first global route ran on the placement of run 004 with the stock clock tree of that time, the layer
adjustments 0.45, 0.35, 0.1 and 0.1 on met1 to met4, and 6 threads. It did not converge:

::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    met1            750711        255127           33.98%             7 /  1 / 15568
    met2            766067        221377           28.90%             1 / 11 / 11074
    met3            819917        267502           32.63%             9 /  1 / 10559
    met4            522124        106831           20.46%             2 /  7 /  7557
    Total          2858819        850837           29.76%            19 / 20 / 44758

Use was under a third of the resources, so the overflow was local. The congestion report, binned by
location, showed two causes. First, 7,345 of the 19,738 overflow left after ten iterations lay inside
macro outlines: the placer had put 686 cells in the 60 um gap between north strip macros 5 and 6, and
the nets between the central channel and the logic band then crossed the macros where no track is free.
Second, the scheduler's list logic in the west of the logic band (cell density 54 to 58%) held the
largest single hot spot, about 4,700. The same run also showed that the builder's double-width rule on
48 clock nets kept the router's clock pass iterating for over 25 minutes. A detailed route started on
this database anyway, to size the step, had 30,389 violations halfway through its first pass, projected
beyond 90 minutes, and was stopped.

Fixes
=====

- Soft placement blockages over all six gaps between strip macros (``flow/macros.tcl``). They keep logic
  out and still admit repair buffers. The floorplan check now requires them.
- Routability-driven global placement, which spreads dense logic such as the scheduler's lists. It takes
  17 minutes against 10, and its repaired placement reads -0.085 ns (TNS -0.518 ns) against +0.074 ns.
- No double-width rule on any clock net, and trunks that spread over the gaps (run 005).
- Each hand-placed clock buffer drives a net named after it with ``_net`` added. The sign-off command's
  netlist reader refused the final netlist while a cell and a net shared a name.

First ``make signoff``
======================

``make signoff`` was started on a clean checkout (commit af8b761, build folder empty) and resumed after the
net-name fix (commit 9295da7) from the clock-tree stage, whose inputs alone had changed. Its stages:

==========================  ============  ==========  ==========  ===============================
Stage                       Setup (ns)    TNS (ns)    Hold (ns)   Other
==========================  ============  ==========  ==========  ===============================
Placement                   -0.085        -0.518      +0.138      5 slew, 3 capacitance misses
Clock tree and repair       -0.016        -0.032      +0.100      10 slew, 3 capacitance misses
Global route                see below
==========================  ============  ==========  ==========  ===============================

The clock tree's latest tap read 3.73 ns at ss (derated) after balancing. Global routing again iterated in
its clock pass until the router itself dropped the double-width rule of the pin-to-hub trunk:

::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_hub_net

The whole global route then took 53 minutes and ended congested, so the stage stopped as it should:

::

    met1            749979        414159           55.22%             8 /  2 /  9765
    met2            766668        395543           51.59%             2 /  9 / 17472
    met3            819925        357069           43.55%            19 /  2 /  4603
    met4            521979        139263           26.68%             2 /  7 /  4708
    Total          2858551       1306034           45.69%            31 / 20 / 36548
    [INFO GRT-0018] Total wirelength: 11570258 um
    groute: 18822 congested gcells

Of the 28,637 overflow left in the report, 23,190 lie inside strip-macro outlines, in gcells of no
capacity, spread over the whole of both rows: nets that found no free track around the macros were
routed across them. The wirelength is a third above the first trial's 8.6 m, and the routability-driven
placement's HPWL (5.70 m) a quarter above the plain one's (4.57 m), so that placement made the channels
fuller, not emptier.

A trial with the rule removed and the trunks spread (commit 5953e1a) still iterated in the clock pass.
Routing the clock nets alone on that database showed why: two leaf nets of the builder, each serving a
group of sinks on both sides of the north strip row, ran straight across macros 5 and 7 (698 overflow on
met4, all in gcells of no capacity). With groups kept within the bands between strip rows (commit
0c9a985), the clock nets alone route with no overflow. Sign-off checks that need no routing were
run on the clock-tree database of this build (run B05).

Not run
=======

Detailed route, antenna repair after routing, fill, GDS, extraction and the whole sign-off run have not
yet run on this design. ``make signoff`` stops at global route, as its script requires, while any gcell
is congested.
