.. ------------------------------------------------------------------------------
.. 047-post-route-stop.rst   The post-route stage after a stopped route, the base rebuilt, the flight ECO
.. ------------------------------------------------------------------------------

==========================================================================================
Run 047: a stopped route's database, the base rebuilt from the post-route stage, flight 047a
==========================================================================================

1 The five open clock nets of run 046a
======================================

The flight database of run 046a had five clock nets cut off from their drivers
(``runs/046a-flight-eco-on-046.rst``). The make output of run 046a's stages from the post-route stage
on, which holds the router's standard output, names them: the first post-route stage's route stopped
with ``[ERROR DRT-0206] checkConnectivity error`` after ``Error: checkConnectivity break, net ...`` for
exactly ``clk_match_share0_s1_net``, ``clk_corr_tap38_net``, ``clk_corr_tap45_r0_net``,
``clk_match_tap4_net`` and ``clk_proj_tap17_net``. The later routes that stopped with DRT-0206 in that run
(the first clean-up session's diode round, the second post-route stage's antenna step) named only nets
of those five. Run 046b's post-route route named eight clock nets, the same five with
``clk_corr_share1_net``, ``clk_intake_tap20_net`` and ``clk_intake_tap24_net``. For ``clk_corr_tap38_net``
the pieces that the check could not reach are the driver's ``X`` pin with its via stack and a met3 wire
that ends at x = 2,415.000 um, a gcell edge (350 x 6.9 um). The router's connectivity check writes the
router's state into the database before it raises DRT-0206, and the post-route stage then wrote its
session's database, so those nets went on in pieces.

Why the router took those nets apart: the router's checker, run on run 046b's ECO route
(``5_flight_route.odb``) in a new session with the clock legs' spacing of ``flow/trunk_spacing.tcl``,
put a met4 minimum-area marker on each of the same eight clock nets (299 markers; the rest on li1 inside
cells). A router that reads a routed database takes the clock legs' met4 segments at the layer's width,
not the rule's, and the ECO's route had redrawn parts of those legs. The post-route route kept the
wires, so its repair iterations ripped the legs up around the markers and left them in pieces. The same
checker on run 046's route database (``5_route.odb``, the base post-route stage's input) gave 315
markers, all on li1.

2 The change (commit 17f4e0c)
=============================

- ``flow/post_route.tcl`` copies the database as each of its routes finds it (the main route, and each
  antenna step's route through a hook in ``flow/antenna_buffers.tcl``). When a route stops with
  DRT-0206, that copy is the stage's database, with the nets that the route was to route unwired and
  every other net as it came in; a new session extracts it, and the stage's timing is that database's.
  DRT-1231, which writes nothing, is met as before.
- With ``POST_CHECK_MARKED=1`` the stage runs the router's checker before its route and takes the wires
  off the nets with markers above li1, as both clean-up stages do. ``eco/flight.mk`` sets it; the base
  stage leaves it off, since its route database has no such marker.
- ``flow/post_clean.tcl`` runs no antenna buffer step after a diode round that was not kept, as
  ``eco/flight_clean.tcl`` has done since run 046a: a round that stops with DRT-0206 leaves its state in
  the session.
- The post-route stamps name ``flow/antenna_buffers.tcl``, which the stage reads.

3 Base rebuilt (run 047)
========================

``make gds`` ran at 8 threads in a clone at commit 17f4e0c on run 046's build folder. The post-route
stamp changed, so the post-route stage ran again (27.6 min, beside the flight run), then the clean-up
stage and its two checks. Both databases came out byte-identical to run 046's (``5_3_post.odb``
md5 ecf120ef..., ``5_4_clean.odb`` 92ed40ba...), as did the three post-route SPEF files apart from
their date line; the stage's summary differs only in its two new lines (no checker unwiring, no stopped
route) and its run time. The final stage's stamp therefore matched, and run 046's final database and
GDS stand (``6_final.odb`` 9dbaf609..., ``6_final.gds`` b62f9951...).

4 Flight ECO (run 047a)
=======================

``make flight-gds`` ran at 8 threads in a clone at commit 17f4e0c on run 046's final database. The ECO
stage's stamp matched run 046b's (the ECO's files have not changed since commit 6d40e92), so its
``5_flight_route.odb`` stood: 379 cells added, 430 resized, 246 moved, the whole reroute clean, and two
diode rounds in the same session (662 and 126 nets, each routed clean, 60 nets left over the rule);
90.4 min in run 046b.

Post-route stage (42.2 min). Clock tree frozen, no trim, unchanged at each check. 21 ``dout1`` buffers,
307 pins over the slew limit on 97 nets after ``repair_design``, 104 drivers upsized, 254 cells added,
78 resized, 48 moved and 500 nets to route. The checker then gave 348 markers, and the wires of 29 nets
with markers above li1 came off, the eight clock nets of section 1 among them. The route of those 529
nets went 8,717, 2,151, 1,802, 335 and 151 violations in its first five iterations, past the fourth,
where the routes of runs 046a and 046b had stopped, and ended clean (22.1 min). Two antenna steps
followed, each routed clean: 83 buffers and 13 diodes, then one diode; no net was left over the rule.

=========================  ======================  ======================
Figure (own extraction)    5_flight_route          5_flight_post
=========================  ======================  ======================
Setup at ss                +0.620 ns               +0.489 ns
Hold at ss, tt, ff         +0.034, -0.087, -0.090  +0.384, +0.130, +0.056
Pins over 1.0 ns at ss     780                     29
=========================  ======================  ======================

The route did not stop, so no second round ran. The clean-up session found 284 markers, all on li1,
no net without a wire and no net over the antenna rule, and routed nothing (1.2 min). The final session
gave, on the ECO's own extraction: setup +0.477 ns at ss, hold +0.384, +0.130 and +0.056 ns at ss, tt
and ff, 29 pins over 1.0 ns (worst ``slew_load10199/A`` at 1.423 ns), no router violation and no net
over the antenna rule. From the post-route stage to the GDS the run took 51 min.

5 Sign-offs
===========

Both ran in the checkout at commit 17f4e0c with ``--record -j 6``.

Base, run 046's final database (run 047 rebuilt it byte for byte; 49 min, beside the first attempt at
the flight sign-off and the flight views)::

    SIGNOFF PASS cdm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``lock`` compared the locked limits and passed. The recorded figures were unchanged (setup +0.612 ns,
hold +0.073 ns).

Flight, run 047a's database. The first attempt, beside the base sign-off and the flight views, was
stopped by the kernel for memory in its DRC check (its Python process held 14 GB); by then routing and
LVS had not reported. The second attempt ran alone (44 min; the check lines are in
``runs/047a-flight-signoff.txt``)::

    SIGNOFF OPEN cdm_flight (not signed off): 29 passed; open: electrical; not applicable: rebuilt, levels, faults, record

- ``routing``, ``lvs``, ``parasitics`` and ``antenna`` pass: every net of the flight database is
  connected as the netlist says, the clock nets included. On run 046a's flight database the same
  checks failed on five clock nets, each cut off from its driver (and one over the antenna rule).
- ``frozen`` passes (4 of 4), as do timing (setup +0.465 ns, hold +0.056 ns), DRC, ``rtl``, ``equiv``,
  ``gatesim``, ``clocks``, power, IR drop and the rest.
- ``electrical`` is open under its pending row: 43 pins at ss and one at tt over the flight's 1.0 ns
  transition limit in each mode, worst ``slew_load10199/A`` at 1.429 ns. The rows for routing, LVS,
  parasitics and antennas were taken out of ``signoff/pending`` before this run.

The flight checks ran on the same database: hold-buffer area 0.31% (292 buffers, 2,922.8 um2, against
8%), moved cells 0.29% of the standard cells (291 of 100,575) and no macro, each with its bad input
failing as it should; ``flight-clock-bad`` stopped on the added clock buffer as it should;
``flight-transition`` failed (1.423 ns against 1.0 ns, 29 pins) and its bad input failed as it should.
``make views-flight`` passed (``check_views: build/handoff/flight, 12 views, PASS``).

6 Not run, and open
===================

- The flight revision is not signed off: transition is open (43 pins at ss and one at tt over 1.0 ns).
  The post-route stage's repair leaves pins over the limit on a net with two loads
  (``slew_load10199/A`` at 1.429 ns), base diodes, SRAM input buffers and logic gates, and its antenna
  steps follow that repair.
- Setup on the flight database fell from +0.620 ns on the ECO's route to +0.489 ns after the post-route
  stage (sign-off +0.465 ns); its cause was not traced.
- The new path for a route that stops with DRT-0206 did not run: neither stage's route stopped in runs
  047 and 047a. Its extraction call alone (a new session on ``eco/extract.tcl`` started from inside an
  OpenROAD session, and the SPEF files renamed) was tried on run 046b's post-route database and wrote the
  three files.
- Why a new session's router reads the clock legs that the ECO's route redrew with met4 minimum-area
  markers was not traced further than their width; the post-route stage now routes those nets again.
