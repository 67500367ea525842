.. ------------------------------------------------------------------------------
.. 042-sram-input-buffers.rst   Run 042, SRAM input buffers, clock tree and antenna buffers
.. ------------------------------------------------------------------------------

=======================================================================================
Run 042: SRAM input buffers, split clock buffers and antenna buffers, to sign-off
=======================================================================================

1 Changes
=========

Run 041's sign-off left four classes open or failed: the clock report (clk insertion 3.546 ns at ss
against 3.5 ns), sign-off's clock slew at registers (179 ps at tt on 9 pins), 33 slew misses and 1
capacitance miss, and 21 antenna nets. Each change below names the report lines it answers. The RTL is
b456e29, as in run 041; synthesis and the floorplan were taken over from run 041 unchanged (their
stamps matched).

SRAM input buffers (flow/place.tcl, commit cf63120). 31 of the 33 slew misses at run 041's sign-off
were SRAM ``din0`` and ``addr`` pins on nets that join the same pin of two or three banks 740 um apart
(``din0[20]`` of banks 5 to 7 on one net, 1.929 ns at ss against 1.5 ns), each with 16 to 32 antenna
diodes on a 0.06 um2 gate, and 4 of the 21 antenna nets were SRAM inputs. Their setup slack on run
041's extraction was 3.7 ns or more and their hold slack 0.16 ns or more. After scan stitching, each
SRAM input whose net reaches more than 60 um from the pin gets a buf_2 just outside the macro's halo:
471 of 568 inputs in this run (535 in the trial on run 041's placement, where the stubs were at most
17.9 um after legalization).

Clock tree (flow/cts.tcl, commit cf63120). On run 041's tree, ``clk_corr_share1`` drove 21 tap
buffers at the north mouth of a gap (0.41 pF, of which 0.16 pF pin load; 0.623 ns slew and 0.746 ns
at ss), and the corr taps behind it were the latest before balancing (3.40 ns). A shared buffer now
drives at most 12 tap buffers; the rest go to buffers of their own on the same branch source, each
with a run of neighbouring exits. Five shared buffers were split (clk_corr, clk_intake, clk_match,
clk_proj and clk_sched). The clock slew misses of run 041 lay on two leaf nets whose sinks were 605
and 659 um apart; a tree builder's net whose sinks span more than 300 um is now split in two by
location, and the far group gets a copy of the net's buffer on the same input net. 16 nets were split,
11 of them leaf nets and 5 the root nets above them (``clknet_0_*``), whose sinks are the leaf
buffers; the script's comment speaks of leaf nets only.

Post-route stage (flow/post_route.tcl, commits 1eeda78 and ca84911). The loads over the slew limit of
a net whose driver is a buffer at its largest size get a buf_4 beside each group within 100 um, where
each load has at least 0.5 ns of setup slack (the reset net of ``u_template`` in run 041, 1.81 ns at
three ``RESET_B`` pins 1,600 um from its buf_16). On run 041's route this added 22 buffers on 18 nets
and took the stage's slew misses from 77 to 2; in this run no such net was left, since the SRAM inputs
were buffered at placement. A route that stops with DRT-1231 is no longer run again in the same
session (on the flight ECO's route of run 041 that route kept 2,342 violations at its 5th iteration):
the pin's net loses its wire and the clean-up stage routes it in a new session. The base stage did
not stop so in this run.

Antenna buffers (flow/antenna_buffers.tcl, flow/post_clean.tcl, commits 1eeda78 and ca84911). On run
041's clean-up database, 20 of the 21 nets over the rule had been over it after every diode round:
the router joined their diodes to the net through met2, so that the met1 island at the pin kept no
diffusion (``net4688``: three diodes beside ``u_matcher.d2_first_q/D``, met1 ratio 526 after the
first round and 797 after the third, against 400). After the diode round, the clean-up stage gives a
pin over the rule on met1 or met2, or one that needs more than 4 more diodes, a buf_8 beside it (its
0.74 um2 gate is 4.7 times a flop's D input), where its setup slack on the post-route extraction is at
least 0.6 ns; pins on met3 and above get diodes in the same step, and a clock pin up to 6 diodes. An
incremental global route gives the buffers' nets guides, and the step is kept only when its route ends
clean; a second step follows. Trial on run 041's clean-up database, without the diode round: 21 nets,
then 2, then 1 (the clock leg), route clean, 14.8 min at 6 threads.

Net names (flow/net_names.tcl, commit ca84911). ``insert_buffer`` gives a buffer and its net the same
number, and the first final netlist of this run declared the wire ``sram_in78`` beside the buf_2
``sram_in78``: sign-off's netlist reading stopped ("Failed to detect width for identifier"). The final
stage renames each net that shares a cell's name (470 in this run).

2 Stages
========

Run 042 ran at 8 threads in a clean clone: placement to the post-route stage on commit cf63120 (the
post-route stage on 1eeda78, which the clone took before that stage started), the clean-up stage on
1eeda78 and again on ca84911, and the final stage and GDS on ca84911. Commit ca84911 also changed the
post-route stage's DRT-1231 branch, which this run's post-route stage did not enter (no restart in its
summary), so that stage's stamp was rewritten for the new file instead of running the stage again; the
clean-up stage, whose diode step changed, ran again. The files of ca84911 rebuild the run. Placement to
the first GDS took 2 h 22 min, and the second clean-up, final stage and GDS 19 min.

Table 1 gives the stage figures at ss with the built tree, against run 041.

=====================================  ========================  ========================
Figure                                 Run 041                   Run 042
=====================================  ========================  ========================
SRAM inputs buffered at placement      -                         471 of 568
Tap latency after the tree, clk        2.845 to 3.409 ns         2.670 to 3.277 ns
Setup after the tree                   +0.478 ns                 +0.389 ns
Global-route stage, setup (TNS)        -0.429 (-1.013) ns        +0.067 (0.000) ns
Detailed route                         0 after 17 iterations     0 after 18 iterations
                                       (46.6 min)                (50.6 min)
Antenna nets after the route stage     48                        46
Route stage, setup and hold            +0.388, +0.074 ns         +0.569, +0.073 ns
``dout1`` worst on the route           25.76 fF                  27.64 fF (limit 27.56)
Post-route stage, slew misses          77 before, 22 after       37 before, 2 after
Post-route stage, capacitance misses   4 before, 1 after         5 before, 0 after
Post-route stage, setup and hold (ff)  +0.398, -0.013 ns         +0.568, -0.000 ns
Clean-up stage                         restart after DRT-1231,   1 net rerouted, 0 router
                                       21 antenna nets           violations, 0 antenna nets
=====================================  ========================  ========================

The route stage's extraction put ``u_strip.g_bank[5].u_ram.u_macro/dout1[29]`` at 27.64 fF, 0.08 fF
over its limit; the post-route stage's repair, which holds every ``dout1`` pin to its Liberty limit
with a 10% margin, left no capacitance miss on its own extraction.

The first clean-up stage (commit 1eeda78) routed the one net with a checker marker above li1
(``clk_free_share0_net``), then took the antenna nets from 15 to 8 with one diode round (4.0 min), to 3
with 7 buffers (4.4 min) and to 1 with 2 diodes on ``net2471`` (met3, 3.6 min): the clock leg
``clk_intake_tap14_r0_net``, whose pin asks for 5 diodes. The second (commit ca84911) gave that pin
its 5 diodes in the first buffer step and ended with no antenna net and no router violation (16.1
min); both checking sessions found no marker.

3 Sign-off of run 042
=====================

Sign-off ran on run 042's final database (``signoff run signoff/cdm.toml --record -j 6``, 36 min,
beside the flight ECO and the project checks). It gave::

    SIGNOFF FAIL cdm (not signed off): 25 passed; failed: antenna, clocks; open: electrical

``antenna`` and ``clocks`` fail only on their pending rows, under which nothing failed: no net breaks an
antenna rule, and the clock slew at registers is 118.4 ps at tt (limit 150 ps), with the port registers'
clock arrival passing at every corner. ``rtl`` passed against its ``tool:`` row, as at runs 041 and
041a, and the command asked for the row to be removed. ``drc`` passed. The rows of antenna, clocks,
rtl and electrical were removed after this run (commit 29fcfcf).

=====================================  ======================  ======================
Figure                                 Run 041                 Run 042
=====================================  ======================  ======================
Setup at ss, both modes                +0.341 ns               +0.554 ns
Hold, worst corner (ff)                +0.070 ns               +0.068 ns
Slew misses at ss, each mode           33                      4 (1.598 ns, one net)
Capacitance misses at ss               1                       1 (dout1[29], 27.64 fF)
Nets over the antenna rule             21                      0
Clock slew at registers, tt            179 ps on 9 pins        118.4 ps, 0 pins over
clk insertion and skew at ss           3.546, 0.662 ns         3.453, 0.727 ns
ring_clk insertion and skew at ss      2.574, 0.338 ns         2.670, 0.607 ns
Idle power, standard cells             8.80%                   8.73% (4.819 of 55.196 mW)
IR drop                                0.38%                   0.38%
=====================================  ======================  ======================

Open after run 042:

- ``electrical``: four pins at 1.598 ns at ss, all on ``net9667``, which one buf_16 drives over 2,200
  um to the address buffers of four banks; the post-route stage's first diode round had put nine
  diodes beside ``sram_in435`` on it, after its repair. And ``u_strip.g_bank[5].u_ram.u_macro/dout1[29]``
  at 27.64 fF against 27.56 fF, the same figure as the route stage's own extraction: the constraints do
  not carry the dout1 limit, so no repair saw it.
- The clock report: clk skew 0.727 ns at ss against 0.7 ns; insertion 3.453 ns passes at ss, and tt,
  ff and ring_clk pass. Four sinks lay before 2.753 ns, all on enable taps
  (``u_sched.rows_free_below_q[9]`` at 2.726 ns, three ``u_cmd_rx`` status registers at 2.743 ns).

The project checks beside it: reset checks, utilization, idle power (8.73%) and its breakdown passed,
each with its bad input failing as it should; the clock report failed as above. ``scan-shift`` and
``scan-shift-bad`` did not run: two make processes in the same build folder (the flight ECO's and the
checks') rewrote the same stamp file at once, and the checks' make stopped at ``mv``. They ran on run
043's database.

4 Run 043: post-route changes on run 042's route
================================================

Run 043 took run 042's build up to the route stage (a copy of its folder, so that run 042's sign-off
could go on reading its own) and ran the post-route stage, the clean-up stage, the final stage and GDS
again at 8 threads on commit 2c62eda, with the pending rows of commit 29fcfcf. Three changes to the
post-route stage answer run 042's open items:

- Clock skew trim (commit 02b3cff): each register whose clock arrives more than 0.65 ns before its
  clock's latest sink on the route's extraction at ss gets a clkbuf_2 ahead of its clock pin (one for
  the registers of a leaf net), where its outputs keep 0.5 ns of setup slack and its inputs 0.25 ns of
  hold slack. It trimmed 12 registers with 7 buffers: the four enable-tap registers of run 042's
  report, two more ``u_cmd_rx`` and ``u_frame_ctrl`` registers and four of ``u_ring``'s handshake
  registers on ``clk`` (setup from them at least 1.263 ns, hold into them at least 0.269 ns).
- dout1 buffers (commit 2c62eda): a buf_4 beside the halo takes the loads of each dout1 net over 90%
  of 27.56 fF on the route's extraction: ``u_strip.g_bank[5]`` ``dout1[29]`` (27.64 fF) and
  ``u_windows`` ``dout1[10]`` (25.03 fF).
- Antenna steps (commit 2c62eda): the stage's two plain diode rounds are replaced by the clean-up
  stage's buffer steps. The first step gave 52 pins a buf_8 and 6 nets 11 diodes (59 pins over the
  rule), the second 3 buffers and 3 diodes, and the stage ended with no antenna net and a clean route.

The post-route stage ended with no slew or capacitance miss on its own extraction (37 and 5 before),
setup +0.568 ns at ss and hold -0.000 ns at ff (21.2 min). The clean-up stage routed the one marked net
(``clk_free_share0_net``), found no antenna net and ran no step (4.4 min); both checking sessions found
no marker.

The clock report on run 043's final database: clk insertion 3.453 ns and skew 0.650 ns at ss (earliest
sink ``u_pix_rx.short_q`` at 2.803 ns), so clk passes at every corner; but ring_clk skew 0.735 ns at ss
against 0.7 ns. Its latest sink moved from 2.670 ns (run 042) to 2.798 ns: ``ring_clk_tap8_r0`` and
``ring_clk_tap8`` took 0.047 and 0.048 ns more cell delay and their leg 0.030 ns more wire delay, on the
same wire lengths, after the stage's reroute of its changed nets around them. Its earliest sink,
``u_rst_ring.stage_q[0]`` at 2.063 ns, had not been trimmed, since ring_clk's skew on the route's
extraction was 0.598 ns.

Run 043's sign-off (``signoff run signoff/cdm.toml --record -j 6``) found ``electrical`` failing on two
pins, ``u_cg_corr.u_icg/GATE`` and ``u_cg_intake.u_icg/GATE`` at 1.531 ns at ss (limit 1.5 ns), on
``net1565``, whose driver ``gain1574`` the post-route stage had upsized from buf_12 to buf_16 while
those two pins lie 1,327 um from it at the hub; and ``clocks`` failing on the clock slew at registers,
203.7 ps at tt on 3 pins (``u_frame_ctrl.phase_q[0]`` and two more) behind one of the trim's clkbuf_2
cells, which drove every trimmed register of its leaf net. Setup, hold, antenna, routing, DRC and LVS
were as in run 042's sign-off. Its project checks: scan shift, the reset checks, utilization, idle
power and its breakdown passed, each bad input failing as it should; the clock report failed on
ring_clk skew as above.

5 Run 044: the post-route stage again on run 042's route
========================================================

Run 044 took run 043's build up to the route stage and ran the post-route stage, the clean-up stage,
the final stage and GDS again at 8 threads on commit e05a147, with these changes to the post-route
stage:

- ring_clk's trim limit is 0.55 ns (commit b965aed), for the 0.128 ns that the stage's reroute added
  to ring_clk's latest sink in run 043, and an input of a trimmed register that is short of hold
  slack takes the same cell ahead of it where its own setup slack is at least 1.0 ns:
  ``u_rst_ring.stage_q[0]``, ring_clk's earliest sink, is trimmed with its ``SCD`` input (hold 0.153
  ns, setup 37 ns there).
- Loads over the slew limit that all lie more than 300 um from their driver take buffers beside them
  in place of a larger driver (commit de2f426): on run 042's route the five nets that repair_design
  leaves over the limit all do so, ``net1565`` among them (its loads 1,327 um away).
- The trim uses a clkbuf_4 for the trimmed registers of a leaf net within 40 um of each other
  (commit e05a147): 9 buffers for 13 registers on run 042's route.

On its own extraction, run 044's post-route stage ended with 7 slew and 3 capacitance misses (0 and 0
in run 043): the far-load rule of commit de2f426 had given the far loads of four logic gates and of
``gain1574`` buffers of their own, but a logic gate still drives the long wire to those buffers, and
the far end's slew is the wire's (``_095061_/Y`` 2.05 ns, the inputs of ``slew_load9694`` and
``slew_load9695`` 2.06 ns). Commit 75f6504 takes that rule out again; the flow of commit 75f6504 has
not been run.

6 Flight ECO on run 042's final database (run 042a)
===================================================

``make flight-gds`` ran on run 042's final database (after its second clean-up stage) at 6 threads,
with the post-route stage on the flight route (commit ca84911's files in the clone). The ECO and its
whole reroute ended clean (cells added 384, resized 431, moved 256). The post-route stage under the
flight constraints found 207 pins over 1.0 ns on 59 nets after repair_design on that route's
extraction, upsized 64 drivers and added 123 cells, and its route of 380 nets stopped after its 3rd
iteration with DRT-0206 (``checkConnectivity error``, 371 violations), so the stage failed and no
flight database was written. The ECO's process was paused twice during its route (SIGSTOP, to free
cores for runs 043 and 044), which may bear on the stop; it was not run again. The flight level's
latest sign-off therefore stays run 041a's.

7 Not run, and open
===================

- Run 044's sign-off failed on ``electrical`` alone (section 5); the block is not signed off.
- The flow of commit 75f6504 (run 044 without the far-load rule) has not been run, nor a pass from
  synthesis on it.
- ``net1565`` (``gain1574``, buf_16) reaches the two clock gates' ``GATE`` pins at the hub 1,327 um away
  at 1.531 ns at ss (run 043's sign-off). A repeater on the wire, not a buffer at either end, is the
  fix; none is in the flow.
- The flight revision: the post-route stage on the flight route stopped with DRT-0206 (run 042a); no
  flight database of runs 042 to 044 exists, and no flight views were built.
- The leaf-split step of the clock tree also splits the builder's root nets (5 of 16 in run 042),
  which its comment does not say.

The post-route stage trimmed the same 12 ``clk`` registers and ``u_rst_ring.stage_q[0]`` with 9 buffers
and its ``SCD`` input with one more, buffered the two dout1 nets, gave 51 pins a buf_8 and 6 nets 10
diodes in its first antenna step and 2 buffers and 3 diodes in its second, and ended with no antenna
net and a clean route (20.3 min); on its own extraction it left 7 slew and 3 capacitance misses (see
below). The clean-up stage routed the one marked net and found no antenna net (4.7 min); both checking
sessions found no marker.

Its sign-off (``signoff run signoff/cdm.toml --record -j 6``, 36 min, with no pending row at the
base level) gave::

    SIGNOFF FAIL cdm (not signed off): 27 passed; failed: electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

=====================================  ======================  ======================  ======================
Figure                                 Run 042                 Run 043                 Run 044
=====================================  ======================  ======================  ======================
Setup at ss, both modes                +0.554 ns               +0.553 ns               +0.553 ns
Hold, worst corner (ff)                +0.068 ns               +0.030 ns               +0.066 ns
Slew misses at ss, each mode           4 (1.598 ns)            2 (1.531 ns)            7 (2.063 ns)
Capacitance misses at ss               1 (27.64 fF)            0                       3 (186 fF)
Nets over the antenna rule             0                       0                       0
Clock slew at registers, tt            118.4 ps                203.7 ps on 3 pins      117.9 ps
clk insertion and skew at ss           3.453, 0.727 ns         3.453, 0.650 ns         3.453, 0.648 ns
ring_clk insertion and skew at ss      2.670, 0.607 ns         2.798, 0.735 ns         2.675, 0.457 ns
Idle power, standard cells             8.73%                   8.76%                   8.77%
=====================================  ======================  ======================  ======================

The project's clock report passed at every corner for both clocks (clk 3.453, 1.922 and 1.249 ns of
insertion and 0.648, 0.371 and 0.234 ns of skew at ss, tt and ff; ring_clk 2.675, 1.518 and 0.993 ns
and 0.457, 0.272 and 0.156 ns). Scan shift, the reset checks, utilization, idle power and its breakdown
passed too, each bad input failing as it should. ``electrical`` failed on the far-load rule's nets, as
the post-route stage's own extraction had shown; it is the only check that failed, and the verdict
counts its misses as failures because the run had no pending row at the base level.
