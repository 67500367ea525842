.. ------------------------------------------------------------------------------
.. 005-clock-tree.rst   Clock tree: from the stock builder to trunks and taps
.. ------------------------------------------------------------------------------

==========================
Run 005: clock tree
==========================

All trials started from the same placement (``make place`` without timing weights, setup slack +0.074 ns at
ss_100C_1v60, hold +0.134 ns at ff_n40C_1v95, flow of commit 1b14a87 on the netlist of run 001) and ran
4 threads. Latencies were read one corner at a time with placement estimates, at the clock pin of every
register and macro, from the ``clk`` port. A figure of a tap is the latest sink below it.

The stock builder, run from the port with the clock gates fixed at the hub, put the window-list macro at
6.0 ns and left 4.5 ns of skew. With a hand-placed buffer at the pin, one at the hub and an ungated branch
of its own, the builder's trees below each gate still reached 4.25 ns at ss, and the ungated branch spread
over 1.75 ns, its macros early:

::

    clk_corr    n 4464  min 3.515  max 4.254  spread 0.739
    clk_free    n  577  min 2.230  max 3.978  spread 1.748
    clk_intake  n  315  min 2.755  max 3.745  spread 0.990

Larger sink clusters and longer buffer spacing made it worse (4.70 and 5.76 ns), since each level of the
builder's H-tree is a full buffer stage. The tree was therefore split by hand. The sinks of each branch
are grouped by location (k-means, groups about 560 um across, macro pins apart), a repeated
``clkbuf_16`` trunk runs from the hub to each group and the builder grows only the leaves. Three faults
showed on the way, each in the trunk's first stage:

=====================================================  =====================  ===============================
Trunks                                                 Latest tap at ss (ns)  Cause read from the path
=====================================================  =====================  ===============================
Repeaters every 450 um, tap buffer at the group        5.30                   four repeater stages, 0.3 ns each
Repeaters every 900 um, macro pins apart               6.18                   gate drove 24 long wires, 1.3 ns
Buffer at the start of each trunk                      4.19                   gate drove 21 buffers, 0.9 ns
One buffer after each gate, builder's root as tap      3.54                   three trunk stages to the matcher
=====================================================  =====================  ===============================

The last row's path to the latest tap (matcher, north-east):

::

    clk_hub                 clkbuf_16     arr 0.422
    u_cg_match.u_icg        sdlclkp_4     arr 0.827
    clk_match_root          clkbuf_16     arr 1.125
    clk_match_tap3_r0       clkbuf_16     arr 1.508
    clk_match_tap3_r1       clkbuf_16     arr 1.939
    clk_match_tap3          clkbuf_16     arr 2.361
    clkbuf_0_..._tap3       clkbuf_16     arr 2.688
    clkbuf_1_1__f_..._tap3  clkbuf_16     arr 3.120

Delay cells (``clkdlybuf4s50_2`` 0.97 ns, ``clkdlybuf4s25_2`` 0.55 ns, ``clkbuf_2`` 0.21 ns at ss, as
measured on the chains) then bring every tap to the latest one in two rounds, 175 cells in all. The
project's clock report on the tree (before routing) gives:

=================  =========  =========  =========  ==========
Corner             clk (ns)   skew (ns)  ring_clk   skew (ns)
=================  =========  =========  =========  ==========
ss_100C_1v60       3.370      0.285      2.878      0.207
tt_025C_1v80       1.862      0.170      1.609      0.127
ff_n40C_1v95       1.250      0.116      1.086      0.094
=================  =========  =========  =========  ==========

The tree adds no setup or hold miss after repair: setup slack 0.000 ns at ss, hold +0.100 ns at ff.

The first global route of this tree looped in the router's clock pass. All trunks to the logic band ran
up the 60 um gap above the hub and three had a double-width rule. The vertical legs now take the free
channel nearest their group, and no clock net keeps the rule. The pass still iterated afterwards:
routing the clock nets alone showed two of the builder's leaf nets running straight across strip macros,
since their groups held sinks on both sides of a strip row. Groups now stay within the bands between the
rows, and the clock nets alone route without overflow (run 006). That tree's latest tap is 3.81 ns at ss
(derated) on the routability-driven placement and 3.50 ns on the plain one.

Not checked here: the latencies after extraction, which the clock report repeats on the routed block.
