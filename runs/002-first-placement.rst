.. ------------------------------------------------------------------------------
.. 002-first-placement.rst   Placement of the full RTL and its repair
.. ------------------------------------------------------------------------------

===============================
Runs 002 to 004: placement
===============================

Run 002 placed the full netlist of run 001 with scan flip-flops swapped in, a first timing-driven global
placement, ``repair_design`` and ``repair_timing`` at the slow and fast corners. Run 003 followed it with
one timing-driven step and ``repair_timing -repair_tns 100``. Both ran 8 threads of ``make place``.

Run 002 left many endpoints slightly short:

::

    setup wns ss_100C_1v60           -0.349 ns
    setup tns ss_100C_1v60         -229.818 ns
    u_corr           -0.052   12.523    11.22  u_corr.pos_word_q[0][8] -> u_corr.g_lane[6].u_lane.part_q[3][9]
    u_peak            0.048   12.412    11.12  u_peak.chunk_q[1] -> u_peak.block_right_q[0][20]

The lane paths run from the half-select and operand registers, which fan out to all eight lanes, through the
ternary products into the first adder stage. Repairing total negative slack rather than the worst path alone
(run 003) took the TNS to half a nanosecond:

::

    setup wns ss_100C_1v60           -0.323 ns
    setup tns ss_100C_1v60           -0.515 ns
    hold wns ff_n40C_1v95             0.148 ns
    u_corr           -0.192   12.528    11.35  u_corr.pos_word_q[0][8] -> u_corr.g_lane[0].u_lane.part_q[2][9]
    u_pix_rx         -0.323   12.545    11.47  u_pix_rx.word_q[0] -> u_pix_rx.ready_q
    strip read        4.102    8.354     7.26  u_strip.g_bank[5].u_ram.u_macro/dout1[31] -> capture_q[31]
    sched pick        1.956   10.473     9.30  u_sched.offered_q[0] -> u_sched.win_xw_q[4]

The worst path is now the pixel port's look-ahead, which computes the row of the next beat to reach the port
so that ``pix_tready`` falls before a beat whose strip slot is busy. The half-period strip read keeps 4.1 ns
and the scheduler's pick 2.0 ns. The worst slack, -0.323 ns, is within 5% of the period (-0.67 ns).

Run 004 (flow of commit a1d31eb) kept a single timing-driven step, which reweights the nets once at 40%
overflow, and built the scan-enable tree by gain buffering in ``repair_design -buffer_gain 4.0``, so the
enable no longer loads the repair with thousands of slew and capacitance misses:

::

    setup wns ss_100C_1v60           -0.069 ns
    setup tns ss_100C_1v60           -0.069 ns
    hold wns ff_n40C_1v95             0.151 ns
    u_corr           -0.069   12.486    11.23  u_corr.pos_word_q[0][8] -> u_corr.g_lane[6].u_lane.part_q[2][6]
    u_pix_rx          0.379   12.037    10.81  u_pix_rx.word_q[0] -> u_pix_rx.ready_q
    strip read        4.190    8.273     7.18  u_strip.g_bank[5].u_ram.u_macro/dout1[31] -> capture_q[31]
    sched pick        1.961   10.470     9.30  u_sched.offered_q[0] -> u_sched.win_xw_q[5]

One endpoint, in the first adder stage of lane 6, is 69 ps short. The lane and peak paths are the only ones
above the 10.5 ns stage budget of the specification (11.23 ns with the estimated wires), and the clock tree
will move them by its skew either way. Run 004 took 70 minutes on 8 threads, 62 of them in the timing-driven
global placement.

The global placement's run time varied from 2 to 62 minutes with the timing-driven settings, so CI places
without timing weights (``PLACE_TIMING_DRIVEN=0``) and judges constraints, legality and supplies there, and
the timing figure comes from the full ``make place``.

Not done: clock tree, routing and extraction, so no figure here includes clock skew or wire parasitics from
extraction.
