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

Table 2 gives the state of the findings that a flow run covers, from the runs in the run table.

=====  ======================================================================================  =======
No.    State                                                                                   Run
=====  ======================================================================================  =======
R4     Clock insertion 3.335 ns and skew 0.252 ns at ss after the hand-built tree, within 3.5  007
       and 0.7 ns, on estimated wires; not yet measured after extraction.
R10    No congested gcell after the read-face offset, but reached by detours through the       009
       write channels that leave setup at -7.792 ns on global-route parasitics.
R11    Not measured: no routed database, so no extracted ``dout1`` capacitance.                009
R12    The lane stage is the worst path (``u_corr``): +0.132 ns after the clock tree, and      009
       the worst path on global-route parasitics, where its nets run through the detours.
=====  ======================================================================================  =======
