.. ------------------------------------------------------------------------------
.. 010-channel-capacity.rst  Trials against the detours of run 009
.. ------------------------------------------------------------------------------

==========================================
Run 010: capacity of the central channel
==========================================

The trials below follow run 009. Trials a and b route the clock-tree database of run 009 again with lower
layer adjustments (20 iterations, 3 threads) and time it on global-route parasitics. Trials q1 and q2
change the floorplan and run the flow again from synthesis, 7 threads. Setup is at ss_100C_1v60 before
any repair after global route.

=====  ==========================================  ===========  =========  ==========  ==========  ===========
Trial  Change                                      Adjust.      Setup at   Congested   Wire        Setup at
                                                   met1, met2   CTS (ns)   gcells      (m)         GRT (ns)
=====  ==========================================  ===========  =========  ==========  ==========  ===========
009    none (50 iterations)                        .25 .15      +0.132     0           8.17        -7.792
i20    20 iterations                               .25 .15      +0.132     3           8.11        -6.26
a      lower adjustments                           .10 .10      +0.132     0           7.63        -3.01
b      no adjustment                               0 0          +0.132     0           7.42        -2.81
q1     central channel 400 um, strip gaps 80 um    .15 .10      -0.232     8           9.01        -
q2     central channel 400 um                      .15 .10      -0.002     1           9.21        -
q3     placement density 0.35                      .15 .10      +0.014     0           8.60        -3.522
q5     routability-driven placement                .15 .10      -0.048     0           8.69        -3.397
=====  ==========================================  ===========  =========  ==========  ==========  ===========

Trials q3 and q5 keep the floorplan of run 009 and route in about 3 minutes with 13 or fewer extra
iterations, against 10 to 12 minutes for the placement of run 009, so their logic is spread enough for
the router to converge. Their setup on global-route parasitics is still -3.5 and -3.4 ns, with about
2,100 and 1,700 slew misses, and ``repair_design`` brought it to -3.287 and -2.982 ns (run 009's
placement: -4.525 ns).

Trial q3 then ran the rest of the new global-route stage: ``repair_timing`` (21.8 minutes for repair in
all, 851 buffers, 1,725 resized cells) and a second route from the start (2.3 minutes, no congested
gcell, 8.62 m):

::

    report: setup wns ss_100C_1v60           -1.165 ns
    report: setup tns ss_100C_1v60         -132.677 ns
    report: hold wns ff_n40C_1v95            -0.282 ns
    report: max slew violations                 148

That is the best setup on global-route parasitics so far, and still 1 ns short of what detailed routing
needs. Its clock tree reached 3.89 ns at ss with derates (3.47 ns in run 009), so the lower density also
costs clock insertion, as the density trial of run 007 did.

Lower adjustments halve the loss, and even with none the router detours enough to leave 2.8 ns of
setup. A taller central channel took its height from the logic band, and in trial q1 the longest
detours moved there (nets of the command intake and projector between y = 1,430 and 1,670 um, up to
5.8 mm out of their way, 2.31 m over the half-perimeters in all). Neither floorplan trial timed on
global-route parasitics, since both stopped on congested gcells. The routing demand of the block is
therefore larger than met1 to met4 carry in the bands where the placer puts the logic, and the remedy
has to spread that logic over more of the core (the write channels, the side channels and the west and
east ends of the central channel hold almost none) or reduce the wiring of the correlator.

The flow keeps the floorplan of run 009. The global-route stage no longer repairs in incremental mode
(GRT-0229 in run 009): it repairs on the first route's parasitics, routes again and stops unless setup
is within 0.2 ns of met.

Not run: detailed route, GDS and sign-off.
