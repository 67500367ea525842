.. ------------------------------------------------------------------------------
.. 007-routing-capacity.rst  Layer adjustments, placement mode and the read-face gcells
.. ------------------------------------------------------------------------------

=================================================
Run 007: routing capacity around the strip macros
=================================================

Run 006 left 36,548 overflow after 20 iterations, most of it on nets pushed across the strip macros. The
router's capacity was the first suspect: with adjustments of 0.45 and 0.35 on met1 and met2, its own
resource table kept only 51.5% and 61.5% of their tracks. The trials below start from the placement of
run 006 or its plain twin, with the clock tree of commit 0c9a985 (sink groups within the bands between
strip rows), and ran 4 to 8 threads.

=================================  ==========  ===========  =========  =========  ===========  ==========
Trial                              Adjust.     Placement    Setup at   GRT time   Congested    Overflow
                                   met1-met4   mode         CTS (ns)   (min)      gcells       (total)
=================================  ==========  ===========  =========  =========  ===========  ==========
006, first make signoff            .45 .35     routability  -0.016     53.0       18,822       36,548
                                   .1 .1
f5b, band-split tree               .25 .15     routability  -0.068     6.9        12           2,159
                                   0 0
p1, plain placement                .25 .15     plain        -0.004     10.1       74           1,824
                                   0 0
=================================  ==========  ===========  =========  =========  ===========  ==========

Lower adjustments cleared the channels. Of the gcells still short, every one in trial f5b and 70 of 74 in
trial p1 lie in the gcell row from 510.6 to 517.5 um, just above the south strip row's read face, each one
vertical track short on a strip read-data net:

::

    Vertical cap 0 use 1 ovf 1  1290.3 510.6  u_strip.g_bank[1].read_data[15]
    Vertical cap 1 use 2 ovf 1  1435.2 510.6  u_strip.g_bank[1].read_data[24] read_data[27]

The south row's top edge lies 0.8 um above a multiple of the 6.9 um gcell. The north row's read face is
its bottom edge, 1.74 um below a gcell boundary, and shows no overflow. Two trials raised the south row by
0.94 um, so that its read face sits like the north row's. They did not clear the row:

==================================  ===========  =========  ===========  ==========
Trial                               Placement    Setup at   Congested    At the
                                    mode         CTS (ns)   gcells       read face
==================================  ===========  =========  ===========  ==========
Raised, routability placement       routability  +0.013     8            8
Raised, plain placement             plain        +0.010     71           64
==================================  ===========  =========  ===========  ==========

The gcell offset of the edge is therefore not the cause, and the floorplan keeps the 0.8 um offset. The
nets that remain short are strip read data and, in the plain placement, correlator nets. The picture of
trial p1 shows the central channel filled over its whole height from about x = 850 to 2,560 um, with the
32 read-data nets of each south macro entering that logic from below. Why the north row's read face, in
the same logic, stays clear is not yet known. The next trials are the router's capacity of that gcell
row layer by layer, which these runs did not report, and a lower placement density in the channel.

The flow keeps the plain placement (commit 933f349), since it is better on every figure but this one, and
trial p1 is its state through global route: setup +0.087 ns after placement and -0.004 ns after the clock
tree, hold +0.101 ns, no slew or capacitance miss, clock insertion 3.335 ns at ss with 0.252 ns of skew.

A last trial placed at a density of 0.35 instead of 0.5 (plain placement, same tree and router settings).
It left 7 congested gcells, all in the same row above the south read face, with setup +0.002 ns after the
clock tree, but its latest clock tap rose to 3.86 ns (derated, against 3.50 ns). Spreading the logic
therefore helps the read face, and costs clock insertion, which the tree must then win back.

Against the routability-driven placement, trial p1 gains 0.17 ns of setup after placement (+0.087 ns
against -0.085 ns), has 4.62 m of HPWL against 5.74 m and no slew or capacitance miss after the clock tree
against 10 and 3, and its clock insertion is 3.335 ns at ss against 3.628 ns.

Not run: detailed route, which the flow starts only with no congested gcell.
