.. ------------------------------------------------------------------------------
.. index.rst            Run table of the cdm block
.. ------------------------------------------------------------------------------

=================
Spittal-CDM: runs
=================

1 Run table
===========

Table 1 lists the runs that decided something. Timing is at ss_100C_1v60 with 5% OCV, 0.4 ns setup
uncertainty, scan flip-flops and ideal clocks (placement) or the built tree with estimated wires (clock
tree), and hold at ff_n40C_1v95. From run 005 on, cells count taps and area counts the macros (2,751,559
um2) as well. A global-route row gives timing on the router's parasitics before any repair. A repaired row gives it after the
global-route stage's repair and second route, and a droute row the detailed router's violations, with timing
on the route stage's extracted parasitics where the stage ran in full. A sign-off row gives the sign-off
command's setup, TNS and fast-corner hold on its own extraction and the routing check's violation count. A
dash marks a figure that the stage does not give.

=====  ==============  ===========  =========  ========  ===========  ========  =======  ==========  ===============
Run    RTL commit      Stage        WNS (ns)   TNS (ns)  Hold (ns)    Overflow  DRC      Cells       Cell area (um2)
=====  ==============  ===========  =========  ========  ===========  ========  =======  ==========  ===============
001    2fe0070         synthesis    -          -         -            -         -        83,791      541,138
002    2fe0070         placement    -0.349     -229.8    +0.175       -         -        -           -
003    2fe0070         placement    -0.323     -0.515    +0.148       -         -        -           -
004    2fe0070         placement    -0.069     -0.069    +0.151       -         -        -           -
005    e90b9bd         clock tree   +0.000     +0.000    +0.100       -         -        149,100     3,633,094
006    e90b9bd         placement    -0.085     -0.518    +0.138       -         -        148,894     3,623,913
006    e90b9bd         clock tree   -0.016     -0.032    +0.100       -         -        151,590     3,672,043
006    e90b9bd         groute       -          -         -            36,548    -        -           -
007    e90b9bd         placement    +0.087     +0.000    +0.140       -         -        -           -
007    e90b9bd         clock tree   -0.004     -0.004    +0.101       -         -        150,748     3,638,622
007    e90b9bd         groute       -          -         -            1,824     -        -           -
009    e90b9bd         placement    -0.080     -0.149    +0.141       -         -        -           -
009    e90b9bd         clock tree   +0.132     +0.000    +0.100       -         -        150,896     3,642,422
009    e90b9bd         groute       -7.792     -1196.1   -0.815       0         -        -           -
011    d857a12         placement    -0.077     -0.214    +0.144       -         -        154,339     3,652,728
011    d857a12         clock tree   +0.003     +0.000    +0.099       -         -        157,166     3,702,216
011    d857a12         groute       -          -         -            41,848    -        -           -
012    e90b9bd         droute       -          -         -            -         57,783   -           -
013    9f628a8         placement    +0.820     +0.000    +0.149       -         -        -           -
013    9f628a8         clock tree   +0.370     +0.000    +0.100       -         -        149,589     3,665,580
013    9f628a8         groute       -2.129     -287.4    -0.169       0         -        -           -
013    9f628a8         repaired     -0.941     -59.05    -0.138       0         -        150,459     3,682,285
014    9f628a8         groute       -3.447     -667.1    -0.304       0         -        -           -
014    9f628a8         repaired     -0.910     -1.564    -0.453       0         -        150,920     3,690,409
015    9f628a8         droute       -          -         -            -         69,997   -           -
016    9f628a8         droute       -          -         -            -         66,792   -           -
017    9f628a8         placement    +0.783     +0.000    +0.150       -         -        146,700     3,613,299
017    9f628a8         clock tree   +0.351     +0.000    +0.100       -         -        149,639     3,666,301
017    9f628a8         groute       -3.041     -707.9    -0.478       0         -        -           -
017    9f628a8         repaired     -1.400     -11.735   -0.193       0         -        150,847     3,689,963
017    9f628a8         droute       -5.134     -127.5    -0.486       -         17,028   162,635     3,719,461
017    9f628a8         sign-off     -5.246     -138.7    -0.504       -         13,167   -           -
018    9f628a8         placement    +0.127     +0.000    +0.138       -         -        147,082     3,627,484
018    9f628a8         clock tree   +0.077     +0.000    +0.100       -         -        149,988     3,679,838
018    9f628a8         groute       -4.02      -1188     -            0         -        -           -
018    9f628a8         droute       -          -         -            -         59,171   -           -
019    9f628a8         droute       -          -         -            -         13,605   -           -
020    9f628a8         placement    +0.262     +0.000    +0.142       -         -        146,854     3,625,353
020    9f628a8         clock tree   +0.109     +0.000    +0.100       -         -        149,713     3,676,490
020    9f628a8         groute       -2.669     -431.0    -0.269       0         -        -           -
020    9f628a8         repaired     -1.536     -28.82    -0.430       0         -        150,838     3,699,334
020    9f628a8         droute       -1.921     -113.9    -0.556       -         2,080    161,679     3,726,463
021    9f628a8         droute       -          -         -            -         220      -           -
022    9f628a8         placement    +0.262     +0.000    +0.142       -         -        146,854     3,625,353
022    9f628a8         clock tree   +0.109     +0.000    +0.100       -         -        149,713     3,676,490
022    9f628a8         groute       -2.669     -431.0    -0.269       0         -        -           -
022    9f628a8         repaired     -1.536     -28.82    -0.430       0         -        150,838     3,699,334
022    9f628a8         droute       -1.963     -78.93    -0.522       -         0        150,838     3,699,334
022    9f628a8         sign-off     -2.072     -92.02    -0.593       -         0        -           -
024    9f628a8         clock tree   +0.067     -         +0.101       -         -        -           -
026    9f628a8         post-route   -14.433    -2580.2   +0.094       -         982      -           -
026b   9f628a8         post-route   -8.559     -2324.7   +0.082       -         0        151,215     -
028    830319a         synthesis    -          -         -            -         -        81,437      540,659
028    830319a         placement    +0.530     -         -            -         -        -           -
029    a26a19e         synthesis    -          -         -            -         -        83,984      551,675
029    a26a19e         placement    +0.185     +0.000    +0.144       -         -        149,517     3,652,148
029    a26a19e         clock tree   +0.433     +0.000    +0.100       -         -        152,176     3,700,983
029    a26a19e         groute       -3.356     -117.6    -0.016       0         -        -           -
029    a26a19e         repaired     -0.339     -2.393    +0.011       0         -        152,947     3,716,437
030    a26a19e         groute       -3.356     -117.6    -0.016       0         -        -           -
030    a26a19e         repaired     -0.155     -0.476    -0.020       0         -        153,510     3,726,470
030    a26a19e         droute       -1.115     -37.77    -0.050       -         0        160,521     3,744,015
030    a26a19e         post-route   -1.322     -72.86    -0.146       -         200      160,622     3,745,025
030    a26a19e         sign-off     -1.131     -38.98    -0.059       -         0        -           -
031    9f628a8         antenna      -2.009     -84.9     -            -         0        -           -
032    a26a19e         post-route   -          -         -            -         2,857    -           -
033    a26a19e         post-route   -          -         -            -         2,027    -           -
033    a26a19e         droute       -          -         -            -         378      -           -
034    a26a19e         flight ECO   -          -         -            -         24,166   -           -
035    a26a19e         droute       -0.979     -         -0.033       -         0        -           -
035    a26a19e         droute       -          -         -            -         246      -           -
036    a26a19e         groute       -3.249     -133.7    -0.002       0         -        -           -
036    a26a19e         repaired     -0.235     -0.732    -0.120       0         -        153,482     3,726,007
036    a26a19e         droute       -0.790     -14.03    -0.207       -         0        161,034     3,744,905
036    a26a19e         post-route   -0.525     -2.233    +0.051       -         3,050    161,143     3,746,405
036    a26a19e         clean-up     -          -         -            -         0        161,742     3,747,904
036    a26a19e         sign-off     -0.605     -2.71     -0.001       -         0        -           -
036    a26a19e         flight ECO   -          -         -            -         372      -           -
037    a26a19e         droute       -0.781     -17.54    -0.178       -         0        157,663     3,736,470
037    a26a19e         post-route   -3.146     -236.2    +0.039       -         5,294    157,870     3,739,123
037    a26a19e         post-route   -0.497     -2.849    +0.045       -         3,166    157,783     3,738,118
037    a26a19e         clean-up     -          -         -            -         0        -           -
037    a26a19e         sign-off     -0.585     -3.498    +0.005       -         1 open   -           -
037    a26a19e         sign-off     -0.585     -3.498    +0.005       -         0        -           -
038    a26a19e         placement    +0.185     +0.000    +0.144       -         -        149,517     3,652,148
038    a26a19e         clock tree   +0.349     +0.000    +0.097       -         -        152,507     3,707,227
038    a26a19e         groute       -3.823     -177.0    -0.035       0         -        -           -
038    a26a19e         repaired     -0.081     -0.173    -0.071       0         -        153,762     3,731,730
038    a26a19e         droute       -0.800     -7.246    -0.120       -         0        157,835     3,741,922
038a   a26a19e         post-route   -1.869     -119.2    +0.043       -         0        158,384     3,744,265
038a   a26a19e         sign-off     -1.742     -114.7    +0.044       -         10       -           -
038b   a26a19e         post-route   -1.368     -74.19    +0.048       -         0        158,382     3,744,260
038b   a26a19e         sign-off     -1.328     -72.04    +0.046       -         7        -           -
038c   a26a19e         post-route   -0.365     -1.954    -0.056       -         0        158,398     3,744,300
038c   a26a19e         sign-off     -0.399     -2.301    +0.048       -         0        -           -
039    a26a19e         clock tree   +0.400     +0.000    +0.100       -         -        152,396     3,706,271
039    a26a19e         groute       -3.534     -172.1    -0.016       0         -        -           -
039    a26a19e         repaired     +0.120     +0.000    +0.061       0         -        153,612     3,729,811
039    a26a19e         droute       -0.840     -16.59    +0.052       -         0        158,008     3,740,811
039    a26a19e         post-route   -0.512     -10.66    +0.051       -         0        158,534     3,742,632
039    a26a19e         sign-off     -0.529     -10.95    +0.051       -         0        -           -
040    a26a19e         clock tree   +0.433     +0.000    +0.100       -         -        152,411     3,706,480
040    a26a19e         groute       -3.175     -195.8    +0.088       0         -        -           -
040    a26a19e         repaired     +0.125     +0.000    +0.097       0         -        153,564     3,729,104
040    a26a19e         droute       -0.633     -11.80    +0.068       -         0        158,045     3,740,317
040    a26a19e         post-route   -0.332     -0.635    +0.068       -         0        158,663     3,742,337
040    a26a19e         sign-off     -0.349     -0.681    +0.069       -         0        -           -
041    b456e29         clock tree   +0.478     +0.000    +0.100       -         -        152,275     3,705,743
041    b456e29         groute       -2.770     -56.46    +0.034       0         -        -           -
041    b456e29         repaired     -0.429     -1.013    +0.077       0         -        153,297     3,725,447
041    b456e29         droute       +0.388     +0.000    +0.074       -         0        157,713     3,736,497
041    b456e29         post-route   +0.398     +0.000    -0.013       -         517      157,723     3,736,800
041    b456e29         sign-off     +0.341     +0.000    +0.070       -         0        -           -
042    b456e29         clock tree   +0.389     +0.000    +0.100       -         -        152,690     3,708,057
042    b456e29         groute       -3.217     -63.05    +0.045       0         -        -           -
042    b456e29         repaired     +0.067     +0.000    +0.102       0         -        153,701     3,727,146
042    b456e29         droute       +0.569     +0.000    +0.073       -         0        158,117     3,738,196
042    b456e29         post-route   +0.568     +0.000    -0.000       -         0        158,527     3,739,604
042    b456e29         sign-off     +0.554     +0.000    +0.068       -         0        -           -
043    b456e29         post-route   +0.568     +0.000    -0.000       -         0        158,210     3,739,526
043    b456e29         sign-off     +0.553     +0.000    +0.030       -         0        -           -
044    b456e29         post-route   +0.568     +0.000    -0.001       -         0        158,212     3,739,461
044    b456e29         sign-off     +0.553     +0.000    +0.066       -         0        -           -
045    7367b6c         clock tree   +0.389     +0.000    +0.100       -         -        152,690     3,708,057
045    7367b6c         groute       -3.217     -63.05    +0.045       0         -        -           -
045    7367b6c         repaired     +0.067     +0.000    +0.102       0         -        153,701     3,727,146
045    7367b6c         droute       +0.630     +0.000    +0.076       -         0        158,092     3,738,134
045    7367b6c         post-route   +0.625     +0.000    +0.034       -         0        158,180     3,739,325
045    7367b6c         sign-off     +0.612     +0.000    +0.034       -         0        -           -
045a   7367b6c         flight ECO   +0.655     +0.000    +0.039       -         68       -           -
046    7367b6c         post-route   +0.625     +0.000    +0.072       -         0        158,190     3,739,375
046    7367b6c         sign-off     +0.612     +0.000    +0.073       -         0        -           -
046a   7367b6c         flight ECO   +0.590     +0.000    +0.052       -         0        -           -
046a   7367b6c         sign-off     +0.581     +0.000    +0.046       -         5 opens  -           -
047    7367b6c         post-route   +0.625     +0.000    +0.072       -         0        158,190     3,739,375
047    7367b6c         sign-off     +0.612     +0.000    +0.073       -         0        -           -
047a   7367b6c         flight ECO   +0.477     +0.000    +0.056       -         0        -           -
047a   7367b6c         sign-off     +0.465     +0.000    +0.056       -         0        -           -
048    7367b6c         post-route   +0.625     +0.000    +0.072       -         0        158,190     3,739,375
048    7367b6c         sign-off     +0.612     +0.000    +0.073       -         0        -           -
048a   7367b6c         flight ECO   +0.490     +0.000    +0.058       -         0        -           -
048a   7367b6c         sign-off     +0.478     +0.000    +0.057       -         0        -           -
=====  ==============  ===========  =========  ========  ===========  ========  =======  ==========  ===============

Bench and sign-off function runs are recorded in the same way in Table 2.

=====  ==============  ================================================  ==========================================
Run    RTL commit      Command                                           Result
=====  ==============  ================================================  ==========================================
B01    2fe0070         signoff run --only lock,design,bench,mutants      bench 9 runs pass, window_cycles 257;
                                                                         mutants 25 of 30 and 16 of 20 (fail)
B02    2fe0070         the same, after the targeted frames (ed50cc5)     mutants 28 of 30 and 18 of 20 (pass)
B03    2fe0070         signoff run --only coverage                       lines 99.94%, branches 99.46% (pass)
B04    2fe0070         signoff run --early build/flow/3_place.odb        lock, sdc, constrained, exceptions,
                                                                         placement (taps) pass
B05    e90b9bd         signoff run --only structure,equiv,crossings,     structure, equiv, crossings, placement,
                       placement,macros,grid on the clock-tree database  macros and grid pass their items (each
                       of run 006                                        fails only on its pending row)
B06    9f628a8         signoff run --only lock,design,bench,coverage,    all five pass; window_cycles 257, lines
                       mutants (after the replica registers)             99.94%, branches 99.46%, mutants 93.3%
                                                                         and 90% (the same four survivors)
017    9f628a8         make signoff (signoff run signoff/cdm.toml        SIGNOFF OPEN: 22 pass; routing, antenna,
                       --record and the project checks) at 8bf0f95       drc, lvs, slack, clocks, electrical open;
                                                                         clock report and idle power fail
B07    a26a19e         signoff run --only lock,design,bench,coverage,    all five pass; window_cycles 257, the
                       mutants; make reset-xcheck                        same four survivors; reset check passes
022    9f628a8         make signoff at df0c516, route stage on           SIGNOFF FAIL: 22 pass; routing, drc, lvs
                       59b72ff's route.tcl (FLOW_ANTENNA_ROUNDS=0)       fail only on run 017's stale rows;
                                                                         antenna, slack, clocks, electrical open;
                                                                         clock report and idle power fail
022    9f628a8         signoff run --record again, pending rows of       SIGNOFF OPEN: 25 pass; antenna, slack,
                       745f5ca                                           clocks, electrical open
=====  ==============  ================================================  ==========================================

2 Records
=========

- 001-first-synthesis.rst: cell count by unit against the plan.
- 002-first-placement.rst: placements of the full RTL (runs 002 to 004) and the repairs between them.
- 003-mutants.rst: surviving mutants and the frames added for them.
- 005-clock-tree.rst: the stock clock tree against hand-placed trunks, taps and balancing.
- 006-global-route.rst: global-route congestion, its causes and fixes, and the first ``make signoff``.
- 007-routing-capacity.rst: layer adjustments, placement mode and the gcells at the south row's read face.
- 008-read-face.rst: the router's blocked gcell row at the south read face, and the row's new offset.
- 009-detours.rst: the second ``make signoff``, a clean global route whose detours cost 7.8 ns of setup.
- 010-channel-capacity.rst: layer adjustments and taller channels against those detours.
- 011-replicas.rst: replica registers for the two widest selects; a copy in each lane congests global
  route (run 011), a copy for each macro row reaches -0.941 ns after the global-route stage's repair
  (run 013).
- 012-detailed-route-probe.rst: the first detailed route (trial q3 of run 010), 57,783 violations after
  four iterations, most of them met1 shorts, and global routes with higher adjustments; run 014, the
  global-route stage with 0.30 on met1, and run 015, its detailed route.
- 016-padding-probe.rst: a free site beside every cell (run 016), where the router's violations lie (the
  logic band's hot spots, not the central channel), and placement at a density of 0.28 (run 018).
- 017-first-full-pass.rst: the first pass from a clean checkout to GDS and a sign-off verdict, its
  detailed route of six iterations, the GDS stream's misplaced north strip row, and the route continued
  for eight more iterations (run 019).
- 020-routability-placement.rst: routability-driven placement (run 020), 2,080 router violations after
  six iterations in place of 17,028, the last hot spot at the middle north strip gap's mouth, and the
  route continued (run 021).
- 022-clean-route.rst: the first detailed route without violations, once the global-route stage adds
  jumpers only, its antenna round that routed the whole block again, and its sign-off.
- 023-flight-eco-trial.rst: the flight-revision ECO on run 020's route, where the incremental global route
  of the touched nets did not end, and on run 022's clean route (023b).
- 024-clock-tree.rst: the clock tree's stages, legs of up to 2,400 um on met3 and met4 spread over the
  strip gaps, and port-register taps at the mean arrival.
- 025-idle-power.rst: idle power by clock branch, and the seventh clock gate for the registers that load
  only on an event.
- 026-post-route-repair.rst: the post-route repair stage on run 020's route and on run 022's clean route
  (026b), where the nets that it routes again detour and setup falls.
- 027-gap-count-and-wire-calibration.rst: nets and free tracks in each strip gap, and wire estimates
  calibrated to the routed design.
- 028-rtl-timing.rst: the RTL changes for the peak unit's candidate stage, the lanes' accumulate controls
  and the scheduler's release multiplexers.
- 029-head-to-global-route.rst: the present RTL, clock gate, clock tree and outline to global route.
- 030-whole-pass.rst: the whole pass of the present RTL, flow and tree to sign-off, the post-route stage's
  route that stopped at 200 violations, and the final stage on the route stage's database.
- 031-antenna-diodes.rst: antenna diodes by the rule's own count at the reported pins, legalized alone,
  and their nets rerouted inside their guides, on a copy of run 022's route.
- 032-post-route-sizing.rst: a post-route stage that upsizes for setup and repairs hold, with an
  incremental global route, on run 030's route; stopped after ten iterations near 2,900 violations.
- 033-post-route-in-guides.rst: the post-route stage's upsizing routed inside the old guides, and a
  route of run 030's unchanged database in a new session, which reads 376 spacing violations on clock nets.
- 033-post-route-in-guides.rst also holds run 035: run 030's route stage without antenna rounds, and a
  route of its database in a new session (246 markers on the clock legs).
- 034-flight-eco-on-030.rst: the flight ECO on run 030's final database; its route stopped near 24,000
  violations.
- 036-post-route-closure.rst: the whole pass with the met3 clock legs at default width, the post-route
  repair of slew, setup and hold, the clean-up stage in a new session, and sign-off.
- 037-clock-legs-and-tt-hold.rst: run 036's global route to sign-off with no diodes on the clock legs,
  hold repaired at tt, a post-route slew repair by buffers that was taken out again, the clean-up
  stage's database checked in new sessions, a trial of receivers at the clock legs' ends, and the flight
  ECO in three sessions.
- 038-enable-taps-and-kept-guides.rst: a whole pass with enable taps for the clock gates' launch
  registers and receivers at the clock legs' ends, a post-route upsizing of drivers over the slew limit
  on extracted wires (run 038a), the route stage's guides kept for nets that the post-route stage
  routes again (run 038b), both sign-offs, the flight ECO's guides kept out of the macros, and the
  post-route stage with the wires taken off after its global route, to sign-off (run 038c), and the
  flight ECO on run 038c's final database (runs 038d and 038e).
- 039-shared-clock-buffers.rst: shared clock buffers for the taps beyond the north strip row, with the
  clock legs' spacing in later routing sessions, to sign-off (run 039), and shared buffers along the
  central channel, to sign-off (run 040).
- 041-scheduler-insertion-stage.rst: the scheduler's insertion stage and one-hot head, a buffer beside
  logic gates at their largest size in the post-route stage, the clean-up stage run again after
  DRT-1231, to sign-off (run 041), and the flight ECO on the final databases of runs 040 and 041
  (runs 040a and 041a).
- 042-sram-input-buffers.rst: buffers at the SRAM inputs, shared clock buffers split at 12 taps and wide
  clock nets split, antenna buffers in the clean-up stage, to sign-off (run 042); the post-route
  stage's clock skew trim, dout1 buffers and antenna steps on run 042's route, to sign-off (run 043);
  and the flight ECO with the post-route stage on run 042's final database (run 042a).
- 045-frozen-flight-clock-tree.rst: a whole pass with the lane assertion mended and the flight ECO's
  post-route stage keeping the frozen clock tree (run 045, flight run 045a), and the post-route
  stage's 95% slew guard on run 045's route (run 046).
- 046a-flight-eco-on-046.rst: run 046's sign-off in the checkout, the flight ECO on its final database
  with a second post-route round after the first one's route stopped (run 046a), its flight sign-off
  (five open clock nets), and a trial of diode rounds in the ECO's own session (run 046b).
- 047-post-route-stop.rst: the cause of run 046a's five open clock nets (a route that stopped with
  DRT-0206 in a new session, on clock legs that its checker marked), the post-route stage's database
  after such a stop, the base rebuilt from the post-route stage byte for byte (run 047), and the flight
  ECO with the marked nets routed again in its post-route stage, to both sign-offs (run 047a).
- 048-flight-transition-rounds.rst: transition rounds on the flight database's last routing, with long
  nets split halfway; the base rebuilt from the post-route stage byte for byte and signed off again
  (run 048), and the flight revision built again with the rounds, to its sign-off (run 048a).
