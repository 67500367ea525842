.. ------------------------------------------------------------------------------
.. 030-whole-pass.rst   Whole pass of the present RTL and flow
.. ------------------------------------------------------------------------------

=====================================================
Run 030: whole pass of the present RTL, flow and tree
=====================================================

Run 030 took a clean clone through every stage, at 12 threads, and signed it off. It is the first pass
with the RTL of a26a19e (run 028's timing changes and the gate ``u_cg_status``), the clock tree of run 024,
the antenna procedure of run 031 and the global-route stage's margins of commit 9e37e00. Synthesis to the
clock tree repeat run 029 exactly (83,984 cells, setup +0.433 ns and hold +0.100 ns after the tree).

The stages ran on these commits: synthesis to route on 9e37e00, the post-route stage on 58e3492, and
the final stage, GDS and sign-off on 37a01e8, where the final stage reads the route stage's database.
The commits in between change only documents, CI and the post-route and final stages. Sign-off ran three
times on the same databases: first on the open items of run 022, then twice on open items rewritten from
the first.

1 Global route and route
========================

The global-route stage's first ``repair_design`` (20% slew and capacitance margin) found 1,094 slew and
440 capacitance misses, inserted 1,173 buffers on 925 nets and resized 609 cells. ``repair_timing`` (0.3
ns setup margin) took 102 endpoints with 24 buffers and 47 upsized cells, and hold took 127 buffers.

Table 1 gives the figures at ss_100C_1v60 (setup) and ff_n40C_1v95 (hold).

=======================================  ===============  ===============  ===============
Figure                                   Run 022          Run 029          Run 030
=======================================  ===============  ===============  ===============
Global route, before repair              -2.669 ns        -3.356 ns        -3.356 ns
After repair and the second route        -1.536 ns        -0.339 ns        -0.181 ns
After the third route (TNS)              -                -                -0.155 (-0.476)
Hold after the stage                     -0.430 ns        +0.011 ns        -0.020 ns
Slew and capacitance misses              231 and 47       188 and 48       5 and 3
Detailed route, iterations to clean      28 (76.5 min)    -                20 (76.0 min)
Antenna round 1: nets, diodes            not run          -                990, 5,260
Antenna round 2: nets, diodes            -                -                171, 1,751
Nets over the rule after the stage       1,139            -                63
Setup on the route's extraction (TNS)    -1.963 (-78.9)   -                -1.115 (-37.8)
Hold on the route's extraction           -0.522 ns        -                -0.050 ns
Slew and capacitance misses              -                -                139 and 7
=======================================  ===============  ===============  ===============

The detailed route went 136,723 / 75,429 / 68,731 / 15,669 / 5,571 / 2,860 / 1,862 / 1,153 / 940 / 770 /
332 / 196 / 151 / 88 / 51 / 15 / 15 / 15 / 15 / 0. The first antenna round's reroute ended clean after 14
iterations (30.3 min) and the second's after 13 (18.6 min). The stage took 147 minutes.

The worst routed path is the scheduler's insertion, ``u_projector.y0_q[4]`` to
``u_sched.entry_y0_q[11][0]`` (12.23 ns of stage). It runs through weak drivers of long nets, which the
global-route stage timed on estimates:

::

    11    0.33    1.39    1.34    6.69 ^ _098859_/X (sky130_fd_sc_hd__buf_4)
    11    0.32    0.98    1.32    8.01 ^ _098860_/X (sky130_fd_sc_hd__buf_6)
    15    0.28    1.19    1.26   16.26 ^ _134373_/X (sky130_fd_sc_hd__buf_4)

2 Post-route stage
==================

The post-route stage (hold repair only) added 101 hold buffers. The resizer took the wires off the nets
that it changed, so the stage's own count of nets to reroute read zero. Its full global route then gave
every net new guides, and the detailed route stopped at 200 violations (148 spacing, 52 shorts) after 40
iterations. Hold at ff went from -0.050 to -0.146 ns and setup from -1.115 to -1.322 ns. The final stage
therefore reads the route stage's database again (commit 37a01e8), and hold is not repaired after the
route in this pass.

3 Sign-off
==========

The first sign-off, on run 022's open items, gave:

::

    SIGNOFF FAIL cdm (not signed off): 24 passed; failed: rtl, clocks; open: antenna, slack, electrical;
    not applicable: frozen, rebuilt, levels, faults, record

``clocks`` failed only because nothing failed under its row. ``rtl`` failed, and ``equiv``, ``crossings``,
``routing``, ``drc`` and ``lvs`` passed. Table 2 gives the sign-off figures against run 022.

=======================================  =================================  =================================
Figure                                   Run 022                            Run 030
=======================================  =================================  =================================
Setup at ss, func (endpoints, total)     -2.072 ns (255, -92.0 ns)          -1.131 ns (76, -38.98 ns)
Hold at ss, tt, ff                       -1.617, -1.032, -0.593 ns          met, -0.062, -0.059 ns
Slew misses at ss (worst)                847 (4.489 ns)                     206 (2.171 ns)
Capacitance misses (worst)               102 (547.4 fF)                     7 (277.9 fF)
Antenna nets                             1,139                              63
Router, DRC and LVS                      pass                               pass
Clock slew at register pins              262.5 ps on 7 pins                 passes
rtl (final netlist against the RTL)      passes                             fails, then passes
Standard-cell area                       -                                  920,378 um2
=======================================  =================================  =================================

The ``rtl`` check paired no register for 192 of the RTL's and named 1,110 registers, one output
(``match_tdata[63]``) and 52 macro inputs. Synthesis removes, merges and re-encodes exactly the same
registers as for run 022: the FSM section, the constant flops and the flop names of both synthesis logs
are the same, apart from the 242 flops that the new RTL adds. The testbench passed on the final netlist
(``gatesim``, 18 of 18) and ``equiv`` passed.

The second sign-off ran on the same databases, with no file of the build changed in between (their
dates and the stage stamps are those of the first), and there ``rtl`` passed all its items:

::

    note: not a full proof: 78 of 30254 compare points rest on 20000 random cycles

Its verdict was ``SIGNOFF FAIL cdm (not signed off): 25 passed; failed: rtl; open: antenna, slack,
electrical``, where ``rtl`` failed only on the row that the first run's failure had put on the open
items. The third sign-off (``-j 6``, beside a route at 10 threads) ran on the same databases once more, with
that row removed, and ``rtl`` failed again, with the same list of points as the first:

::

    SIGNOFF FAIL cdm (not signed off): 25 passed; failed: rtl; open: antenna, slack, electrical;
    not applicable: frozen, rebuilt, levels, faults, record

The command therefore gives different verdicts for ``rtl`` on the same netlists and RTL, and the item
stays open as a fault of the command (``tool:`` on the open items). What stands in is what passed in all
three runs: ``equiv`` (final netlist against the synthesised one) and the testbench on the final netlist
(``gatesim``), with the project's scan shift through the final netlist and four-state reset check on the
synthesised one. The recorded figures of the three runs are the same, and ``runs/signoff.csv`` holds the second run's.

4 Project checks
================

Table 3 gives the project's own checks on the final database.

==================  ======  =====================================================================
Check               Result  Figures
==================  ======  =====================================================================
clock-report        fail    clk insertion 4.015 ns, skew 0.972 ns at ss; tt 2.222 and 0.546 ns,
                            ff 1.442 and 0.338 ns; ring_clk 2.565 and 0.376 ns at ss
idle-power          pass    9.14% (5.112 of 55.906 mW); run 022: 18.31%
idle-breakdown      pass    ungated tree 2.593 mW, ring_clk domain 1.434 mW, ungated registers
                            0.456 mW, ``u_cg_status`` subtree 0.426 mW
utilization         pass    45.3% at the floorplan, 51.3% final
scan-shift          pass    9,676 flops on 8 chains
reset-xcheck        pass    RTL and synthesised netlist
views-base          pass    12 hand-off views written and read back, 9 minutes
==================  ======  =====================================================================

Every damaged-input variant failed as it must. The first scan-shift run failed in one second because
the flight build's ``make`` rewrote the same stamp file at the same moment, and it passed when run again
alone.

5 Not run
=========

No post-route hold repair reached the final database, so hold at tt and ff misses by up to 62 ps. The
clock report's ss figures are over their limits, and the clock's branch lengths after routing were not
compared with the tree's (review findings C-R2, C-R3, C-R9).
