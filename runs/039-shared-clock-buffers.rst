.. ------------------------------------------------------------------------------
.. 039-shared-clock-buffers.rst   Shared clock buffers across the strip row
.. ------------------------------------------------------------------------------

Run 039: shared clock buffers across the north strip row, and run 040
=====================================================================

1 Change
========

Run 038's clock report put the latest sink at ss behind the leg ``clk_corr_tap22``, which the global
router had taken 3,098 um round the strip macros for a span of 1,295 um. Of run 038b's 195 legs, 31 came
out longer than 1.3 times their pins' span, up to 2.4 times (``clk_sched_tap13`` 4,177 um for 2,201 um),
and the legs held 296.8 mm of wire. The tree ran one leg from the hub to each of the 126 taps north of
the north strip row, through three gaps of about 50 free met4 tracks each, of which the signals take
about 35 (specification, section 9.1), so the global router sent the overflow round the macros.

Commit 022ca47 gives each branch, beside its gate, one crossing buffer for each gap that its northern
taps use, in place of the root buffer on those taps' paths; the crossing buffer drives the tap buffers,
which stand at the gap's north mouth. Commit 657a1a4 raises the ``clock_trunk`` rule's met4 spacing to
0.45 um in every session that routes an already routed database (section 4). Run 039 ran the clock-tree
stage and everything after it on run 038's placement (same RTL a26a19e, synthesis to placement from run
038), at 8 threads: the clock tree, global route and route on 022ca47, the post-route stage, clean-up,
final and GDS on 95e2b15.

2 Clock tree and route
======================

The stage built 16 crossings, 3, 7 and 6 through the west, middle and east gaps (the message of 022ca47
gives the first two swapped), to 24, 58 and 38 taps. Table 1 gives the stages against run 038.

=====================================  ======================  ======================
Figure                                 Run 038                 Run 039
=====================================  ======================  ======================
Latest tap at ss, estimated            3.396 ns                3.333 ns
Tap latency span, estimated            2.838 to 3.396 ns       2.718 to 3.333 ns
Setup and hold after the tree          +0.349, +0.097 ns       +0.400, +0.100 ns
Hold buffers of the tree stage         256                     197
First global route, wire length        9,369,006 um            9,156,244 um
Global-route stage, setup and hold     -0.081, -0.071 ns       +0.120, +0.061 ns
Detailed route                         0 after 13 iterations   0 after 15 iterations
                                       (37.0 min, 12 threads)  (47.7 min, 8 threads)
Nets over the antenna rule after the   54                      47
route stage's two rounds
Route stage, setup (TNS) at ss         -0.800 (-7.25) ns       -0.840 (-16.59) ns
Route stage, hold at ff                -0.120 ns               +0.052 ns
Route stage, slew and capacitance      140 and 5               105 and 8
Worst ``dout1`` load                   24.67 fF                27.04 fF (limit 27.56)
Clock legs over 1.3 times their span   31 of 195               2 of 194
Clock leg wire                         296.8 mm                168.4 mm
clk insertion and skew at ss           4.026, 1.167 ns         3.569, 0.861 ns
clk insertion and skew at tt           2.244, 0.685 ns         1.973, 0.472 ns
clk insertion and skew at ff           1.467, 0.442 ns         1.297, 0.307 ns
=====================================  ======================  ======================

The clock figures of run 039 come from the project's clock report on the route stage's database
(``CLOCK_DB=build/flow/5_route.odb``), those of run 038 from run 038c's final database. The latest sink
at ss now lies behind ``clk_intake_tap16``:

.. code-block:: text

    ss_100C_1v60   clk  insertion  3.569  3.500  FAIL  u_strip.g_bank[4].capture_q[20]$_DFF_P_/CLK
    clk_hub              clkbuf_16   cell 0.389  wire 0.023 ns
    clk_delay_3          clkbuf_2    cell 0.282  wire 0.000 ns
    u_cg_intake.u_icg    sdlclkp_4   cell 0.450  wire 0.002 ns
    clk_intake_root_west clkbuf_16   cell 0.513  wire 0.012 ns
    clk_intake_tap16     clkbuf_16   cell 0.716  wire 0.146 ns   met3 1239, met4 1249
    clk_delay_235        clkbuf_16   cell 0.471  wire 0.000 ns

The two legs that still detour both run west from the hub along the central channel: the global router
took ``clk_intake_tap16`` (2,496 um for 1,268 um) and ``clk_intake_macro_tap7`` (2,256 um for 1,014 um)
down the south row's middle gap, west along the die's south edge and up its west gap. The global-route
stage's guides already show both detours, at the same lengths. Without them the latest tap at ss would
be ``clk_sched_tap13`` at 3.43 ns (the taps' latest arrivals on the same extraction, less the 5% late
derate).

3 Post-route stage and sign-off
===============================

The post-route stage added 18 cells, resized 32, removed 2 and moved 17, and routed 99 nets again (46
of them in their old guides); the route ended clean and two antenna rounds left 19 nets over the rule
(40.0 min). On its own extraction setup went from -0.840 to -0.512 ns (TNS -10.66 ns), hold stayed met
(+0.269, +0.108 and +0.051 ns at ss, tt and ff), and the slew and capacitance misses fell from 105 and 8
to 35 and 4. The clean-up stage routed one net again and kept one antenna round (16 nets left, 9.7 min),
and both checking sessions found no marker above li1.

Sign-off (``-j 6``, 44 min, beside the project checks, on a machine shared with two other runs) gave:

.. code-block:: text

    SIGNOFF OPEN cdm (not signed off): 24 passed; open: rtl, antenna, slack, electrical; not applicable:
    lock, frozen, rebuilt, levels, faults, record

Table 2 gives the figures against run 038c's sign-off.

=============================  ===================================  ===================================
Check                          Run 038c                             Run 039
=============================  ===================================  ===================================
slack                          -0.399 ns, 18 endpoints, TNS         -0.529 ns, 51 endpoints, TNS
                               -2.301 ns                            -10.95 ns
hold (worst corner)            +0.048 ns                            +0.051 ns
``u_cg_status`` enable         -                                    +0.175 ns (run 038b: +0.100 ns)
electrical                     57 slew misses at ss, 2              42 at ss (worst 1.759 ns at an SRAM
                               capacitance                          ``addr1`` pin), 4 capacitance
antenna                        20 nets, 7 clock legs                16 nets, 3 clock legs
routing, drc                   pass once the pending rows were      pass
                               removed
rtl                            fail (``tool:``)                     fail (``tool:``), the same 192 RTL
                                                                    registers unpaired
=============================  ===================================  ===================================

The worst setup path is run 038c's, ``u_sched.offered_q[0]`` to ``u_sched.win_y0_q[3]``. Its register
reaches the select logic through a chain of 13 buffers, 7.5 ns of the 12.9 ns path, and two ``buf_6``
in it drive 357 and 307 fF with 1.09 and 0.94 ns of slew:

.. code-block:: text

    3.3996 ^ u_sched.offered_q[0]$_DFFE_PN0P_/CLK
    4.7641 ^ u_sched.offered_q[0]$_DFFE_PN0P_/Q   (sdfrtp_4, 175 fF)
   10.8858 ^ _124417_/X (buf_6, 357 fF, slew 1.091)
   12.2160 ^ _124644_/X (buf_6, 307 fF, slew 0.940)
   16.2967 v u_sched.win_y0_q[3]$_DFFE_PP_/D
           -0.5292 slack (VIOLATED)

The enable slacks of the seven clock gates at ss on sign-off's extraction run from +0.175 ns
(``u_cg_status``) to +7.372 ns (``u_cg_cmd``), so review finding C-R13 does not stand for this tree.

The project checks on the final database: clock-report fails at ss (clk insertion 3.568 ns and skew 0.865
ns; tt 1.974 and 0.475 ns and ff 1.298 and 0.308 ns pass; ring_clk passes at every corner), idle power
9.26% (5.053 of 54.590 mW; run 038c 9.88% of 58.425 mW, the shorter legs), utilization 45.3% and 51.3%,
scan shift and the three reset checks pass, and every bad input failed as it should.
``runs/signoff.csv`` holds this run's figures.

4 Clock legs in later routing sessions
======================================

Run 038b's sign-off found ``net2733``, which the post-route stage's router drew in a session of its own,
0.24 um from the 0.6 um met4 leg ``clk_intake_tap36_r0_net`` (m4.2, 0.3 um), and the clean-up stage's
router did not mark it. Decoding that leg's wire in run 038b's final database shows its met4 segments
stored with the rule's 0.6 um width, so a router that reads a routed database takes them at the layer's
0.3 um. Commit 657a1a4 raises the rule's met4 spacing to 0.45 um after reading the database in the
post-route, clean-up and flight ECO stages, which keeps 0.3 um from the real edge; a wire on the next
track still clears the leg. Run 038c's sign-off, which ran before this change, found no such marker
either, so the change is not yet shown to be needed or sufficient by a failing case.

5 Run 040: shared buffers along the central channel
===================================================

Commit fc1fc5b hangs the taps in the central channel, or in the north row's gaps, that lie more than
700 um from the hub on a shared buffer for each branch and side, as the northern taps hang on one for
each gap. A gap that the branch already crosses no longer pays the run from the hub, and the branches'
tap buffers stand 36 um apart at a shared point (review findings C-R18 and C-R19). Run 040 ran the clock
tree and everything after it on run 038's placement, at 8 threads up to global route and at 6
(``FLOW_THREADS=6``) for the route stage, on a machine shared with the flight trial. Table 3 gives its
figures against run 039.

=====================================  ======================  ======================
Figure                                 Run 039                 Run 040
=====================================  ======================  ======================
Shared buffers                         16 (north row)          21 (16 north, 5 channel)
Latest tap at ss, estimated            3.333 ns                3.351 ns
Setup and hold after the tree          +0.400, +0.100 ns       +0.433, +0.100 ns
Global-route stage, setup and hold     +0.120, +0.061 ns       +0.125, +0.097 ns
Clock legs whose guides run over 1.3   2                       0
times their span
Detailed route                         0 after 15 iterations   0 after 14 iterations
                                       (47.7 min, 8 threads)   (62.2 min, 6 threads)
Nets over the antenna rule after the   47                      53
route stage's two rounds
Route stage, setup (TNS) at ss         -0.840 (-16.59) ns      -0.633 (-11.80) ns
Route stage, hold at ff                +0.052 ns               +0.068 ns
Route stage, slew and capacitance      105 and 8               55 and 7
Worst ``dout1`` load                   27.04 fF                25.49 fF
Clock leg wire (routed)                168.4 mm                148.4 mm
clk insertion and skew at ss           3.569, 0.861 ns         3.443, 0.667 ns
clk insertion and skew at tt           1.973, 0.472 ns         1.911, 0.385 ns
clk insertion and skew at ff           1.297, 0.307 ns         1.264, 0.254 ns
=====================================  ======================  ======================

The clock figures come from the project's clock report on each route stage's database, which passes
for run 040 at every corner (``clock_report: PASS``), ring_clk included (2.636 and 0.509 ns at ss).
The post-route stage holds the clock nets and their drivers, so the tree reaches sign-off as routed.

Run 040's post-route stage (commit 93fa9fb, 6 threads, 39.6 min) added 14 cells, resized 39, removed 1
and moved 18, and routed 111 nets again with a clean route. On its own extraction setup went from
-0.633 to -0.332 ns at ss (TNS -11.80 to -0.635 ns), hold stayed met (+0.366, +0.144 and +0.068 ns at
ss, tt and ff), the slew and capacitance misses fell from 55 and 7 to 26 and 4, and 19 nets stayed over
the antenna rule (run 039's stage: -0.512 ns, 35 and 4). The clean-up stage routed no net again and
left 17 antenna nets, both checking sessions found no marker above li1, and the final stage and GDS
followed. Sign-off and the project checks did not run on run 040's final database.

6 Run 040 sign-off
=================

Sign-off ran on run 040's final database (commit 93fa9fb's scripts, ``signoff run signoff/cdm.toml
--record -j 6``, 34 minutes), beside the project's checks. It gave::

    SIGNOFF OPEN cdm (not signed off): 24 passed; open: rtl, antenna, slack, electrical

The ``clocks`` check passes, and so does the project's clock report at every corner (``clock_report:
PASS``), which closes C4. Table 4 gives the figures against run 039's sign-off.

=====================================  ======================  ======================
Figure                                 Run 039                 Run 040
=====================================  ======================  ======================
Setup at ss, func (endpoints, TNS)     -0.529 ns (51, -10.95)  -0.349 ns (3, -0.681)
Hold, worst corner                     +0.051 ns               +0.069 ns
Slew misses at ss, each mode           42                      27
Capacitance misses at ss               4                       4
Nets over the antenna rule             16                      17
clk insertion and skew at ss           3.568, 0.865 ns         3.456, 0.673 ns
clk insertion and skew at tt           1.974, 0.475 ns         1.919, 0.389 ns
clk insertion and skew at ff           1.298, 0.308 ns         1.269, 0.256 ns
ring_clk insertion and skew at ss      2.687, 0.536 ns         2.641, 0.513 ns
Idle power, standard cells             9.26%                   9.39% (5.077 of 54.058 mW)
Routing, DRC, LVS                      pass                    pass
=====================================  ======================  ======================

All three setup misses end in the scheduler's list behind the projector's ``y0_q``
(``u_projector.y0_q[6]`` to ``u_sched.entry_y0_q[63][8]``, -0.349 ns). The worst slew is 1.792 ns at
``u_windows.u_macro/addr0[6]`` and 1.781 ns at ``u_strip.g_bank[3].u_ram.u_macro/din0[23]``, on nets
whose drivers are already at their largest size. The rtl check failed as before, with the same 192
RTL registers unpaired and 1,110 registers named. Scan shift, the reset checks, utilization (51.3%
final), idle power and its breakdown passed, each with its bad input failing as it should.

7 Not run, and open
===================

- Setup in the scheduler's list at sign-off (-0.349 ns in run 040). The routed report names both
  paths into the list, so the next step is in the RTL (C7).
- The tracks in each gap were not counted again under the new tree (C-R3), and the 0.45 um spacing of
  later routing sessions has not been seen to prevent a marker, since no sign-off after run 038b
  found one.
