.. ------------------------------------------------------------------------------
.. 011-replicas.rst     Replica registers for the widest selects (runs 011 and 013)
.. ------------------------------------------------------------------------------

==============================================
Runs 011 and 013: replica registers
==============================================

After repair on global-route parasitics, trial q3 of run 010 missed setup on two kinds of path
(``flow/reports/groute_repaired_setup.txt`` of that trial, at ss_100C_1v60):

::

    u_corr   -1.165   u_corr.pos_word_q[2][2]$_DFF_P_/Q -> u_corr.g_lane[7].u_lane.part_q[3][6]$_DFF_P_/D
    u_peak   -0.967   u_peak.chunk_q[0]$_DFFE_PN0P_/Q -> u_peak.block_left_q[0][15]$_DFFE_PP_/D

In the first, bit 2 of the pass word, the pass half, selects every column multiplexer of the operand
window (704 selects for all eight lanes); its buffer tree took the signal from 4.95 to 8.51 ns, 3.56 ns of
the path. In the second the chunk count selects both score rows' window multiplexers and took 2.1 ns.
These were the worst paths of the block, so the RTL changed after the freeze of e90b9bd, with the
report as its reason (specification, section 7).

Synthesis merges registers with equal inputs, and Yosys's ``opt_merge`` does so under a ``keep``
attribute too, so copies of one register vanish. Registers under the RTL attribute ``replica`` are now
mapped to a library flop right after ``proc`` (``flow/replica_map.v``), before the memory pass and the
generic script; a register of any other kind under the attribute stops synthesis. The chunk counts
count from their own outputs, so they are not equal inputs and need no attribute. Each copy has an
assertion that holds it equal to its original.

Run 011: a copy in each lane
============================

Run 011 was ``make signoff`` from a clean checkout of d857a12, 8 threads. Each lane had its own copy of
the pass half and its own operand multiplexers, reading the operand buffer directly.

=====================  ==================================================================
Stage                  Result
=====================  ==================================================================
Synthesis              87,867 cells, 564,790 um2 (83,956 and 541,145 for e90b9bd)
Placement              setup -0.077 ns, hold +0.144 ns
Clock tree             setup +0.003 ns, hold +0.099 ns; 157,166 cells, 3,702,216 um2;
                       latest tap 4.04 ns at ss with derates
Global route           19,858 congested gcells (overflow 41,848) after 50 extra
                       iterations and 120 minutes, 13.99 m; the stage stopped
=====================  ==================================================================

The lanes' own multiplexers took 2 x 256 bits from the operand buffer into each lane, where the shared
window had taken 704 selected bits to up to four lanes each, so the operand wiring doubled. The congested
gcells lie between x = 500 and 2,500 um and from the south row up through the north row. The sign-off
command and the project checks did not run.

Run 013: a copy for each macro row
==================================

The window is shared again (9f628a8), and each of its eight macro rows selects on a copy of its own (88
selects each). Trial r2 ran the flow to the end of the global-route stage from the working tree of
9f628a8, 7 threads, with the committed settings (density 0.35, adjustments 0.15 and 0.10).

=====================  ==================================================================
Stage                  Result
=====================  ==================================================================
Synthesis              82,001 cells, 537,013 um2
Placement              setup +0.820 ns, hold +0.149 ns
Clock tree             setup +0.370 ns (u_corr +1.222 ns), hold +0.100 ns; 149,589 cells,
                       3,665,580 um2; latest sink 3.75 ns at ss with derates
Global route           0 congested gcells in 3.5 minutes, 8.42 m (q3: 8.60 m)
On its parasitics      setup -2.129 ns (TNS -287.4 ns), hold -0.169 ns, 1,951 slew and 482
                       capacitance misses (q3: -3.522 ns)
=====================  ==================================================================

The stage then repaired on those parasitics (8.5 minutes) and routed again from the start (0 congested
gcells, 5.8 minutes):

::

    report: setup wns ss_100C_1v60           -0.941 ns
    report: setup tns ss_100C_1v60          -59.050 ns
    report: hold wns ff_n40C_1v95            -0.138 ns
    report: max slew violations                 194
    report: max cap violations                   34
    groute: setup wns -0.941 ns after repair, floor -0.500 ns

This is the first time the stage's setup floor stopped a run. Against q3 (-1.165 ns, TNS -132.7 ns),
TNS halved and the copies left the select trees off the worst paths. The misses left are in two units:

::

    u_corr  -0.673  u_corr.acc_first_q$_DFF_P_/Q -> u_corr.g_lane[5].u_lane.low_q[17]$_DFFE_PP_/D
    u_peak  -0.941  u_peak.chunk_lower_q[0]$_DFFE_PN0P_/Q -> u_peak.block_left_q[0][11]$_DFFE_PP_/D

The peak path is 12 ns of logic (window multiplexer, compare, peak flags, candidate multiplexer) and
its launch flop is clocked 4.64 ns late at ss, behind a tap buffer driving 0.46 pF of wire (0.99 ns).
Both are open: the peak stage needs either a shorter cone or useful skew at its tap.
