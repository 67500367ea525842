.. ------------------------------------------------------------------------------
.. design_review.rst    Review findings against the cdm plan
.. ------------------------------------------------------------------------------

==========================
Spittal-CDM: design review
==========================

The plan was reviewed before design work by reviewers who had no part in it, working concrete cases through
it. A second set of cases came from a later reading of the plan. Every finding below was shown with a failing
case against the plan as it then stood. The table gives each finding, its severity, the change now in the
specification, and the bench run (``+test=`` name) or flow run that covers it.

1 Findings
==========

Table 1 lists the findings.

====  ==========================================================  ========  ============================================  =========================================
No.   Failing case                                                Severity  Fix                                           Covered by
====  ==========================================================  ========  ============================================  =========================================
R1    A frame of 511 rows followed by ``pix_tuser`` with a        High      A frame ends at its 512th row or at           ``malformed``
      window at y0 = 481 left phase C waiting forever.                      ``pix_tuser``; windows that need missing
                                                                            rows retire; D runs.
R2    A late command shifted every later frame onto the           High      Projection uses the newest complete command   ``late_command``
      previous pose with no flag.                                           at the frame's first beat; stale frames are
                                                                            flagged.
R3    Isolated windows about 8 rows apart took about 290          High      The scheduler prepares the window with the    ``order``, assertion in ``cdm_corr``,
      cycles, hidden by the batch figure.                                   smallest y0 ahead of time; 280-cycle          ``workload`` (FIGURE window_cycles)
                                                                            assertion; figure measured at the ports.
R4    A stock clock tree from the core centre gave about 6 ns     High      Hand-placed trunk and hub, gates at the hub   Flow run after the clock tree: insertion
      of insertion at ss.                                                   (specification section 10).                   and skew script at every corner
R5    A six-word operand buffer fails with ib outermost.          Medium    h-outer pass order, fixed lead, controls      Operand-word assertion in ``cdm_corr``,
                                                                            travel with the data.                         ``order`` (y0 mod 8 = 7)
R6    LANES from 6 to 10 is no area lever.                        Medium    LANES fixed at 8; elaboration rejects other   First synthesis cell count (runs/)
                                                                            values.
R7    Flooring x0 to a word cut the search reach to 3.6 px.       Medium    x0 rounds to the nearest word (reach >= 5.5   ``edges``
                                                                            px).
R8    A ring reset during the configuration handshake could       Medium    Holding register neither reset clears;        ``reset_ring``, ``reset_both``
      load mixed bits; a core reset opened the ports early.                 ports closed until the first transfer.
R9    Status captured one poll old or while shifting.             Medium    Continuous status copy, loaded in one cycle   ``reset_ring`` (status events)
                                                                            by ``ring_capture``.
R10   Read addresses and north macros' pins faced a die edge.     Medium    Address route through the east gaps; north    CI floorplan script; global-route
                                                                            channel; catalog on port 0 only.              overflow at the macros
R11   A capture flop 150 um from ``dout1`` exceeds 27.56 fF.      Medium    Capture flop within 100 um of each pin.       Slow-corner ``dout1`` capacitance after
                                                                                                                          routing; sign-off electrical check
R12   The stage budget used plain flops.                          Medium    10.5 ns stage with scan flops and skew.       Placed timing per unit (runs/)
S1    A discarded command had already overwritten the stored      High      A header invalidates the stored command;      ``malformed``
      good command, so the next frame mixed both tiles.                     a frame without a valid one is stale.
S2    Best and second-best as two running maxima made a peak's    High      Second is the highest other 3 x 3 local       ``edges`` (crater midway between two
      own neighbour the second, failing the ratio test.                     maximum.                                      positions)
S3    A bad row at 31 retired 63 windows whose rows were all      Medium    Only windows that need a missing row retire.  ``order``
      resident, depending on camera timing.
S4    Off-frame craters could fill all 64 entries with clamped    Medium    A crater is listed only where its prediction  ``order``, ``edges``
      windows that cannot hold them.                                        lies among its window's tested centres.
S5    After a core reset in mid-command a catalog word could      Medium    Bit 31 marks headers; words are dropped       ``reset_core``, ``malformed``
      be taken as a header.                                                 until a header after reset.
S6    A short core reset let the status holding register          Medium    Minimum reset lengths: 16 ``clk`` and 4       ``reset_both``
      reload while the ring side copied it.                                 ``ring_clk`` cycles.
====  ==========================================================  ========  ============================================  =========================================

The review also worked through the strip buffer for deadlock and found none. With windows of at most 31
rows and 32 row slots, every window that holds the oldest row can become resident.

2 Flow findings
===============

Table 2 gives the state of the findings that a flow run covers, and of the closure items of the base
revision (C1 to C8), from the runs in the run table.

=====  ======================================================================================  =======
No.    State                                                                                   Run
=====  ======================================================================================  =======
R4     Met at sign-off on run 046's tree: clk 3.455 ns and 0.648 ns, ring_clk 2.680 ns and      046
       0.447 ns at ss, every corner passing, after the post-route clock skew trim (clk skew
       0.727 ns at run 042, ring_clk 0.735 ns at run 043).
R10    Met. The route stage ends clean after 13 iterations, and sign-off's routing and DRC     046
       checks pass.
R11    Met at sign-off from run 043: the post-route stage buffers the dout1 nets over 90% of   046
       27.56 fF (run 042's sign-off read 27.64 fF on u_strip.g_bank[5] dout1[29]).
R12    Met. Setup +0.612 ns at ss and hold +0.073 ns at sign-off, in both modes (run 046).     046
C1     Met at sign-off: no net over the antenna rule at runs 042 to 046. Diodes                046
       follow the route only; the post-route and clean-up stages put a buffer beside pins
       that diodes do not serve (met1 and met2, or more than 4 diodes). The gap mouth's
       density was not measured again.
C2     Counted. No placement region, since moving the peak unit would raise the central        027
       channel to 49% (specification, section 9.1).
C3     Met at the route: 16 shared crossings take the clock across the north strip row in      039
       place of 126 legs, and from run 040 no leg runs over 1.3 times its span.
C4     Met, as R4, on run 046's final database.                                                046
C5     Met at sign-off at run 046: clock slew at registers 119.1 ps at tt, port registers'     046
       arrival within 0.340 ns of the mean. At run 043 a trim clkbuf_2 gave 3 pins
       203.7 ps; the trim uses clkbuf_4 cells within 40 um from run 044.
C6     Open. The global-route stage reads +0.067 ns and the route +0.630 ns on the same        045
       design; calibrated wire values exist (run 027) but the flow does not use them.
C7     Met. Setup at sign-off +0.612 ns (run 046), with the post-route repair on extracted     046
       parasitics as a scripted stage.
C8     Met. Idle standard-cell power 8.78% (4.853 of 55.247 mW).                               046
=====  ======================================================================================  =======

3 Changes after the RTL freeze
==============================

The clock tree of run 024 (1ae121d), the RTL timing changes of run 028 with the fixed outline (830319a), the
seventh clock gate of run 025 (a26a19e) and the crossing count of specification section 9.1 (run 027) were
reviewed against the requirements and the specification by a reviewer with no part in them. The review
read the RTL, scripts and logs and worked cases through them, and ran no flow stage. Table 3 gives its
findings and their state.

======  ==========================================================  ========  ===================================================
No.     Finding                                                     Severity  State
======  ==========================================================  ========  ===================================================
C-R1    Section 10 said one leg per tap, and Table 8 derived        Medium    Section 10 states the repeater every 2,400 um;
        insertion for the former trunks.                                      Table 8 derives it from run 024's stages.
C-R2    A long leg's delay comes from its driver (0.860 ns into     Medium    Addressed at the cause: the long legs were
        a leg routed to 2,946 um), not from its wire.                         detours, which the shared buffers remove (run
                                                                              039: 2 of 194 legs over 1.3 times their span).
C-R3    Table 9 counts the clock wires of the former tree; the      Medium    The clock now crosses the north row in 16 nets
        outer gaps that now take legs were three quarters full.               (3, 7 and 6 from west to east, run 039); the
                                                                              tracks were not counted again.
C-R4    Section 9 placed the peak unit in the central channel,      Medium    Section 9 states the placement and its reason.
        against section 9.1 and the placement.
C-R5    Crossings and equivalence have not run with                 Medium    Closed: both pass on run 030's final database.
        ``config_core_q`` and ``status_hold_q`` on ``clk_status``.            The crossing reasons name the gate.
C-R6    The enable of ``u_cg_status`` (nine terms) has not been     Low       Closed: the registers that drive the enables
        timed to the gate at the hub.                                         have taps 0.4 ns ahead; +0.100 ns at ss at run
                                                                              038b's sign-off (-0.585 ns in run 037).
C-R7    Section 1 left out a26a19e; section 9 said the die is       Low       Both corrected.
        sized from the netlist.
C-R8    Routed stage delays of run 028 were given as measured;      Low       Run 028 and 025 records state estimates and the
        a26a19e's checks had no record; synthesis grew by 2,537               checks run; the growth is ABC's mapping, with the
        cells with no explanation.                                            sequential area unchanged.
C-R9    The 0.6 um clock rule takes two met3 tracks in the          Low       Closed: the rule keeps met3 at the default width
        central channel.                                                      from commit 1e65f98 (run 036).
C-R10   Table 2 showed R4 met on estimated wires.                   Low       Table 2 updated.
C-R11   The clock-tree stage once exited with status 1 and no       Low       Open: not reproduced in later runs of the stage.
        message (run 024).
======  ==========================================================  ========  ===================================================

The review found these to hold: the gate's enable covers every load condition of the 426 registers it
clocks, each of which keeps its own enable, and it is low during a core reset. ``scan_en`` or ``test_mode``
opens it, and the scan, clock-tree and idle-power scripts find it by query. The scheduler's new release
multiplexers give the old result in every case, including the clear and the wrap from entry 63 to 0. The
lane copies load every cycle from the originals' source. In the peak unit an assertion keeps a new row out
of the select stage, rows arrive 16 cycles apart, and the stage adds 228 flip-flops and one cycle of
latency (about 276 cycles, under 280) with no change to the window rate. The fixed outline keeps the
die-area goal, and run 027's net counts support setting no placement region.

3.1 Shared clock buffers and later routing sessions
---------------------------------------------------

The northern crossings of the clock tree (022ca47), the met4 spacing that later routing sessions give the
clock legs (657a1a4) and the flight ECO's layer adjustments (e39a472) were reviewed against the
requirements and the specification by a reviewer with no part in them. The review read the scripts and
the clock-tree stage's log of run 039, worked the gap search, the tap connections and the spacing
through by hand, and ran no flow stage. Table 4 gives its findings and their state.

======  ==========================================================  ========  ===================================================
No.     Finding                                                     Severity  State
======  ==========================================================  ========  ===================================================
C-R12   The flight ECO's met1 and met2 adjustments were raised      High      Tried alone on run 038c's final database (run
        from the cleared values that the database carries, and                038d): first route 189 violations at its bound
        the 346 violations of run 038's trial did not show that               (346 before), 118 after the clean-up session. Open:
        clearing them was the cause.                                          a whole reroute of the ECO'd block (run 038e).
C-R13   u_cg_status and u_cg_cmd get less delay ahead of their      Medium    Does not stand: at run 039's sign-off the seven
        clock pins, so their enables lose about 0.15 ns.                      enables meet by +0.175 ns (u_cg_status) or more.
C-R14   Specification sections 8, 9.1 and 10 no longer describe     Medium    Sections 9.1 and 10 updated (8c60cef); Table 8's
        the tree.                                                             insertion row still counts a root.
C-R15   The change works on insertion only; the clock report        Medium    Routed insertion and skew are in run 039's record;
        counts the 0.4 ns enable lead as skew.                                the lead is counted, as before.
C-R16   A few northern taps lose the repeater that their long       Low       Comment corrected (fc1fc5b).
        legs had, so the stage count is not exactly kept.
C-R17   The commit message swaps the west and middle crossing       Low       Run 039's record gives 3, 7 and 6 from west to east.
        counts.
C-R18   Every branch puts its tap buffers on the same points at     Low       Branches stand 36 um apart (fc1fc5b).
        a gap mouth (58 clkbuf_16 at the middle one).
C-R19   The gap choice charges the run from the hub even to a       Low       Charged only for a gap that the branch does not
        gap that the branch already crosses; the row ends'                    cross yet, and the row ends' exclusion is stated
        exclusion has no stated reason.                                       (fc1fc5b).
C-R20   The new file's banner and comments are longer than the      Low       Shortened (95e2b15).
        project's style.
======  ==========================================================  ========  ===================================================

The review found these to hold: the gap search gives 925.5, 1,668.5 and 2,412.0 um and leaves out both
row ends; every tap gets a driver, no shared buffer is left without a load and no pin is connected twice;
the tap search, the delay-cell placement and both balancing loops still work with the new buffers, whose
names do not match the taps'; ``ring_clk`` and the taps inside the row band keep their own legs; the
crossing nets take the ``clock_trunk`` rule as the intermediate legs do. A router that reads a routed
database takes the stored met4 segments at the layer's width, so 0.45 um from that wire equals the
real 0.3 um from the 0.6 um edge, and a wire on the next track still clears it; the route stage keeps
the original rule, the sign-off routing check holds nets with a rule to the LEF's spacing, and none of
the commits touches the flight revision's frozen gates or tree topology.

3.2 Scheduler insertion stage and one-hot head
----------------------------------------------

The scheduler's insertion stage and one-hot head (b456e29) were reviewed against the requirements and
the specification by a reviewer with no part in them. The review read the scheduler, the projector and
the frame controller, worked the listing sequence through cycle by cycle, synthesized the scheduler
alone with the flow's replica rules, and compared the new scheduler with the one before it in a unit
testbench kept outside the repository (random frames of 0 to 64 listings, equal y0 values, stale
frames, resets in phases B and C; 15 runs without a mismatch in phase C). It ran no flow stage. Table 5
gives its findings and their state.

======  ==========================================================  ========  ===================================================
No.     Finding                                                     Severity  State
======  ==========================================================  ========  ===================================================
S-R1    The phase C assertion covers the offer side, not            Low       Holds: the pixel receiver reads
        ``rows_free_below`` in the first cycle of phase C.                    ``rows_free_below`` only while running in phase
                                                                              C, and the projector's gap is four cycles.
S-R2    Under Verilator the reset does not reach the gated          Low       Holds on silicon, where the asynchronous reset
        scheduler at time 0, so ``head_q`` starts at the                      reaches every flip-flop. The one-hot assertion
        simulator's value until the first list clear.                         is checked where the head is read.
S-R3    No assertion holds the eight y0 copies equal, as section    Low       Open. The copies share one D input and have no
        7 of the specification does for the other replicas.                   enable; the equality is not asserted.
S-R4    ``head_index`` still selects the window's xw through a      Low       Holds. At run 041's clock-tree stage the
        binary 64-to-1 multiplexer, which may become the                      scheduler's worst path is ``u_sched.head_q[30]``
        scheduler's worst path.                                               to ``u_sched.win_xw_q[3]`` (+3.009 ns at ss), and
                                                                              setup is met at sign-off (+0.341 ns).
======  ==========================================================  ========  ===================================================

The review found these to hold: the projector pulses ``win_insert`` four cycles before phase C at the
earliest, never within two cycles of ``proj_start``, and at least 41 cycles apart; nothing reads
``rows_free_below`` or ``all_finished`` in phase B; the one-hot head advances and clears with the offer
count, including the wrap from entry 63 to 0; the 72 replica flip-flops are plain 1-bit registers that
synthesis keeps; the scheduler passes Verilator's lint; and inserts in consecutive cycles would be
sorted correctly.
