.. ------------------------------------------------------------------------------
.. 048-flight-transition-rounds.rst   Transition rounds on the flight database's last routing
.. ------------------------------------------------------------------------------

=======================================================================================
Run 048: the base rebuilt from the post-route stage, flight 048a with transition rounds
=======================================================================================

1 The pins that run 047a left
=============================

Run 047a's flight database had 29 pins over the flight's 1.0 ns transition limit on the flow's own
extraction (worst ``slew_load10199/A``, 1.423 ns) and 43 at ss in each mode at its sign-off (worst
1.429 ns), where run 046a's had had 21 and 23 (worst 1.319 and 1.321 ns). The flight post-route stage
repaired transition on the ECO route's extraction (307 pins over 0.95 ns, 104 drivers upsized or
buffered), then routed the 500 nets that it changed with the 29 nets that the checker marked, and ran
two antenna steps (83 buffers and 13 diodes, then one diode). The clean-up session routed nothing.
Nothing repaired transition on the extraction of that last routing. In run 046a the first post-route
route had stopped, so a second post-route round ran on the clean-up session's route and its extraction,
and left fewer pins; with the stop mended there is one round.

The worst nets, read on run 047a's flight database with its own extraction (worst slew of the net's
pins over the three corners):

========================  =======================================  =============  =============
Net                       Driver, loads                            Farthest load  Slew
========================  =======================================  =============  =============
``net9194``               buf_16; two buf_4 beside its far loads,  1,484 um       1.42 ns
                          one SRAM input buffer
``net10153``              buf_16 repair buffer; 27 loads, SRAM     1,440 um       1.08 ns
                          input buffers and diodes
``net10169``              buf_16 repair buffer; three SRAM input   1,541 um       1.05 ns
                          buffers and six diodes
``net9280``               buf_16; two buf_4 beside far loads, one  1,578 um       1.05 ns
                          SRAM input buffer
``net9921``               buf_16 repair buffer; three SRAM input   1,550 um       1.04 ns
                          buffers and six diodes
``_053746_``              o22ai_4, one load                        305 um         1.06 ns
``net3882``, ``net2601``  buf_2, buf_6                             under 450 um   1.04, 1.02 ns
========================  =======================================  =============  =============

On the long nets the wire's own resistance sets the slew: the drivers are at their largest size, and
a buffer beside the far loads (the post-route stage's ``far_load_buffers``) takes their pin
capacitance off the net but leaves the whole wire ahead of its own input.

2 The change (commit abbced2)
=============================

- ``eco/flight_transition.tcl``: one transition round. It defines ``::post_slew_net_hook``, which is
  offered each net over the limit first: a net whose farthest load lies more than 600 um from its driver
  gets a buf_16 halfway from the driver to the centre of the loads beyond half that distance, which
  takes those loads. It then runs ``flow/post_route.tcl`` on the last routing and its own extraction.
- ``flow/post_route.tcl``: ``POST_REPORTS`` (the reports' folder), ``POST_REPAIR_DESIGN=0`` (no
  ``repair_design``), ``POST_SLEW_GUARD`` (the share of the limit from which a pin counts; 0.95, as
  before, without it), ``POST_ROUND=1`` (nothing written when nothing is repaired, and a failure when the
  route or the antenna steps do not end clean), the hook, and a count of the pins over the guard on the
  stage's own extraction at its end. Without them the stage takes the same steps as before.
- ``eco/flight.mk``: after the clean-up session, rounds at a guard of 0.9 ns under the flight
  constraints with the clock tree frozen and the checker's marked nets routed again, each on the last
  round's database and its own extraction, until a round's extraction has no pin over 0.9 ns, a round
  repairs nothing, or three rounds have run (``5_flight_transition.odb``). The final session reads that
  database and lists the rounds' figures.
- Comments of ``flow/post_route.tcl``, ``flow/post_clean.tcl``, ``flow/antenna_buffers.tcl`` and
  ``eco/flight_clean.tcl`` give the reasons as they stand, without the runs that found them.

The base flow has the same order (repair, then route and antenna steps), but its last routing meets its
1.5 ns limit: run 046's final database has its worst pin at 1.476 ns on the flow's own extraction and no
pin over the limit at sign-off. The base flow runs no transition round.

3 Trial on run 047a's clean-up database
=======================================

Before the make run, the rounds ran at 8 threads in a scratch folder on a copy of run 047a's
``5_flight_clean.odb``. Round 1 (28.8 min, beside two other runs) found 278 pins over 0.9 ns on 82 nets:
it split 30 nets, put a buf_16 beside 43 logic gates at their largest size and upsized 9 drivers; 73
cells added, 9 resized, 6 moved, 98 nets routed again with the 2 that the checker marked, the route
clean, one antenna step (3 buffers, diodes on 9 nets), no net left over the rule. Its extraction had
no pin over 1.0 ns (49 over 0.9 ns, worst ``sram_in257/A`` at 0.98 ns). Round 2 found 49 pins on 11
nets and left 20 over 0.9 ns, all within 5 ps of it. The trial was stopped in its third round, once the
make run had reached the same input (section 5).

4 Base rebuilt, and its sign-off (run 048)
==========================================

``make gds`` ran at 8 threads in a clone at the files of commit abbced2 on run 046's build folder. The
post-route stamp changed (``flow/post_route.tcl``), so the post-route stage ran again (28.5 min, beside
the trial and the flight run), and the clean-up stamp changed (``flow/post_clean.tcl``,
``flow/antenna_buffers.tcl``), so the clean-up stage and its two checks ran again (15.9 min). Both
databases came out byte-identical to run 046's (``5_3_post.odb`` md5 ecf120ef..., ``5_4_clean.odb``
92ed40ba...). The final stage's stamp matched, so run 046's final database and GDS stand
(``6_final.odb`` 9dbaf609..., ``6_final.gds`` b62f9951...). The post-route stage's new closing line
reads 34 pins over 1.425 ns (the 95% guard) on its own extraction; none is over 1.5 ns.

The base sign-off ran in the checkout at commit abbced2 (``signoff run signoff/cdm.toml --record -j 6``,
46 min, beside the flight run)::

    SIGNOFF PASS cdm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The recorded figures are unchanged (setup +0.612 ns, hold +0.073 ns; ``runs/signoff.csv``).

5 Flight (run 048a)
===================

``make -o build/flow/6_final.odb flight-gds`` ran at 8 threads in the checkout at the files of commit
abbced2 on run 046's final database (the ``-o`` kept make from running the base stages, which the clone
of section 4 ran at the same files). The ECO stage's stamp matched, so run 046b's ``5_flight_route.odb``
stood. The post-route stage's stamp changed (``flow/post_route.tcl``, ``flow/antenna_buffers.tcl``), and
the stage ran again (46.5 min, beside the trial, the base rebuild and the base sign-off); its database
came out byte-identical to run 047a's (``5_flight_post.odb`` md5 e5612961...), as did the clean-up
session's (``5_flight_clean.odb`` b39e76b8..., 1.2 min, nothing routed). The transition rounds then ran
on that database, the first two byte-identical to the trial's (``5_flight_round1.odb`` f6c52f4c...,
``5_flight_round2.odb`` 36473585...):

=====  ====================================  ===============================  =================  ===========================  ========
Round  Pins over 0.9 ns at the start (nets)  Repairs                          Nets routed again  Pins over 0.9 ns at the end  Time
=====  ====================================  ===============================  =================  ===========================  ========
1      278 (82), worst 1.42 ns               30 nets split, 43 buf_16 beside  98, and 2 marked   49                           25.7 min
                                             logic gates, 9 drivers upsized;
                                             one antenna step: 3 buffers,
                                             diodes on 9 nets
2      49 (11)                               7 nets split, 2 buf_16 beside    16                 20                           12.2 min
                                             gates, 2 drivers upsized
3      20 (2)                                1 net split, 1 driver upsized    3                  0                            12.7 min
=====  ====================================  ===============================  =================  ===========================  ========

Every round's route ended clean with no net over the antenna rule, and the clock tree was unchanged at
each check (3,870 clock nets and drivers). Setup at ss on the rounds' own extraction went from +0.489 ns
to +0.503 ns, and hold stayed at +0.382, +0.132 and +0.058 ns at ss, tt and ff. Round 3's extraction had
no pin over 0.9 ns, so the rounds ended there (``5_flight_transition.odb``). The final session added
filler and gave, on its own extraction: setup +0.490 ns at ss, hold +0.382, +0.132 and +0.058 ns at
ss, tt and ff, no hold endpoint below zero, worst transition 0.904 ns and no pin over 1.0 ns
(``6_flight.odb`` md5 edb653d3..., ``6_flight.gds`` f29911a9...). From the post-route stage to the GDS
the run took 107 min, beside the other runs; the rounds took 55 min of it.

6 Flight sign-off and checks (run 048a)
=======================================

The pending row for the flight's electrical check was taken out of ``signoff/pending`` before the run,
which left the file empty. ``signoff run signoff/cdm_flight.toml --record -j 6`` ran in the checkout at
commit abbced2 (50 min, beside the flight checks, the flight views and a CI run; the check lines and
electrical items are in ``runs/048a-flight-signoff.txt``)::

    SIGNOFF PASS cdm_flight: 30 passed; not applicable: rebuilt, levels, faults, record

- ``electrical`` passes, 19 of 19: each ``slew/MODE/CORNER`` item reads ``0 pins over`` in both modes
  at ss, tt and ff (the worst pins it names are SRAM address pins held to the SDC's 1.0 ns, at 0.35 ns
  at ss); capacitance and fanout pass as before.
- ``frozen`` passes, 4 of 4 (logic, clock tree, pins, outline: 0 changes); setup +0.478 ns, hold
  +0.057 ns; ``routing``, ``lvs``, ``parasitics``, ``antenna``, ``drc``, ``rtl`` and the rest pass.

The flight checks (``make -o build/flow/6_final.odb -o build/flight/6_flight.odb -o
build/flight/5_flight_route.odb -k flight-checks``, 2 threads)::

    hold_buffer_area: flight    292 hold buffers,    2922.8 of   940149.2 um2,   0.31% (limit 8.0%) PASS
    core_transition: base    worst 1.476 ns (limit 1.500 ns), 0 pins over the SDC limit PASS
    core_transition: flight  worst 0.904 ns (limit 1.000 ns), 0 pins over the SDC limit PASS
    cells_moved: standard cells    296 of 100575 moved,  0.29% (limit 2.0%) PASS
    cells_moved: macros              0 of     10 moved PASS

and ``flight-hold-area-bad``, ``flight-transition-bad``, ``flight-moved-bad`` and ``flight-clock-bad``
failed as expected. ``make views-flight`` on the same database: ``check_views: build/handoff/flight, 12
views, PASS``.

Against the figures stated before this change (run 046a: 23 pins over 1.0 ns at ss in each mode at
sign-off, worst 1.321 ns, none at tt; ``flight-transition`` 21 pins at 1.319 ns) and run 047a's (43 at
ss and one at tt, worst 1.429 ns; 29 pins at 1.423 ns): no pin over 1.0 ns at sign-off, and 0.904 ns
worst on the flow's own extraction.

7 Not run, and open
===================

- Setup on the flight database (+0.478 ns at sign-off) is below the base's (+0.612 ns). The fall came in
  the flight post-route stage (+0.620 ns on the ECO's route, +0.489 ns after it); its cause was not
  traced. The transition rounds moved it by +0.014 ns on their own extraction.
- The post-route stage's path for a route that stops with DRT-0206 did not run: no route stopped in runs
  048 and 048a.
- The base flow runs no transition round: its last routing meets the 1.5 ns limit (worst 1.476 ns on
  the flow's own extraction, electrical passing at sign-off).
- The comments of ``eco/flight.tcl`` still name the runs that found their reasons; that file is an
  input of the ECO stage, which an edit would run again (90 min).
