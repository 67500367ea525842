.. ------------------------------------------------------------------------------
.. integration.rst      Notes for placing the cdm block in a chip
.. ------------------------------------------------------------------------------

================================
Spittal-CDM: integration notes
================================

1 Block
=======

``cdm`` is one flat hard block in sky130_fd_sc_hd with ten sky130 SRAM macros inside it. It ships in two
revisions with the same outline, pins and clock tree (section 7). Signals are routed on met1 to met4 and the
power grid uses met4 and met5. Ports, formats and resets are defined in the *cdm interface* document.

Table 1 gives the outline of run 017's final database, which the floorplan keeps from RTL freeze on.

=========================  ==========================
Item                       Value
=========================  ==========================
Die                        3,337.30 x 2,222.24 um
Die area                   7.416 mm2
Core margin                10.12 um west and east, 10.88 um south and north
Abstract class             BLOCK, origin at the lower left corner
=========================  ==========================

2 Pins
======

Every signal pin lies on the die edge. Pins on the north and south edges are on met2 (0.14 x 0.485 um,
``clk`` 0.28 x 2.0 um) and pins on the west and east edges on met3 (0.80 x 0.30 um). Table 2 gives the
groups as placed in run 017.

======================================  =====  =====  ======  ==============================
Ports                                   Count  Edge   Layer   Span (um)
======================================  =====  =====  ======  ==============================
``pix_*``                               36     West   met3    y 740.9 to 812.3
``cmd_*``                               35     North  met2    x 1,609.8 to 1,768.5
``match_*``                             67     East   met3    y 1,312.1 to 1,648.7
``clk``                                 1      South  met2    x 1,668.7
``rst_n``, ``test_mode``                2      South  met2    x 1,731.7 and 1,734.0
``ring_*`` (with ``ring_clk``)          7      South  met2    x 880.7 to 894.5
``scan_in``, ``scan_out``, ``scan_en``  17     South  met2    x 20.5 to 2,016.9
======================================  =====  =====  ======  ==============================

``cmd_tdata[30:24]`` are reserved and connect to nothing inside the block.

3 Power
=======

3.1 Grid and supply pins
------------------------

The met1 rails (0.48 um) follow the cell rows and are strapped by vertical met4 straps (1.60 um at a
27.14 um pitch). Horizontal met5 straps (1.60 um at a 27.20 um pitch, VPWR and VGND alternating) cross the
whole core and every SRAM, whose met4 supply rings join them. The met5 straps are the block's supply pins.
Table 3 lists them.

==========  ===========  =======================================  ==========================
Net         met5 straps  x extent (um)                            Lowest strap (y, um)
==========  ===========  =======================================  ==========================
VPWR        80           10.12 to 3,327.18                        37.28 to 38.88
VGND        81           10.12 to 3,327.18                        23.68 to 25.28
==========  ===========  =======================================  ==========================

The parent must feed every strap at both ends, from met5 along the west and east edges. The strap ends
stop 10.12 um inside the outline, so the parent's met5 reaches that far into the block. The abstract leaves
met5 unobstructed for this reason, but the parent must not run any other met5 over the block.

3.2 IR drop
-----------

The specification allows 3% static drop per rail, and the drops of the block and the parent add. The
block's own drop was measured by sign-off with the current entering each met5 strap at both ends and
5 mW per SRAM. Table 4 gives it with what is left for the parent, counted from the supply pads to the
strap ends.

=====  =====================  ====================  ==================================
Rail   Block drop             Left for the parent   Run
=====  =====================  ====================  ==================================
VPWR   0.50% (8.96 mV)        2.50% (45.0 mV)       037, 136.6 mW at tt_025C_1v80
VGND   0.49% (8.86 mV)        2.51% (45.1 mV)       037, 136.6 mW at tt_025C_1v80
=====  =====================  ====================  ==================================

A feed at one end of the straps only was not measured and will give a larger block drop.

4 Clocks, resets and test
=========================

4.1 Clocks
----------

The two clocks are asynchronous to each other, and every crossing between them is synchronized inside the
block. Table 5 gives the clocks by mode.

============  ==================  ==================  ===========================================
Clock         ``func``            ``shift``           Uncertainty (setup, hold)
============  ==================  ==================  ===========================================
``clk``       13.333 ns, 75 MHz   40 ns, 25 MHz       0.40 ns, 0.04 ns (base) or 0.06 ns (flight)
``ring_clk``  40 ns, 25 MHz       40 ns, 25 MHz       0.40 ns, 0.04 ns (base) or 0.06 ns (flight)
============  ==================  ==================  ===========================================

The minimum reset lengths and the cycle counts of the interface hold at the rated frequencies, ``clk`` at
75 MHz and ``ring_clk`` at 25 MHz. ``ring_clk`` may stop at any time while ``rst_n`` is high. The core
keeps its configuration, and the ring operations and transfers in progress complete when the clock runs
again.

The maximum transition on core nets is 1.5 ns in the base revision and 1.0 ns in the flight revision.

4.2 Resets
----------

Both resets are active low, assert asynchronously and are released to their own clock through a two-stage
synchronizer inside the block. The parent therefore needs no release timing, only the minimum lengths of
Table 6 (*cdm interface*, section 4).

==============  ===================================  =====================================
Reset           Minimum assertion                    Clock that must run meanwhile
==============  ===================================  =====================================
``rst_n``       16 ``clk`` cycles                    ``ring_clk``
``ring_rst_n``  4 ``ring_clk`` cycles                ``clk``
==============  ===================================  =====================================

4.3 Scan and test mode
----------------------

``scan_en`` and ``test_mode`` must be held low in functional operation, and the functional constraints hold
them at 0. In shift both are high and both clocks run at 25 MHz. The eight chains run from ``scan_in[n]``
to ``scan_out[n]``, chains 0 to 6 on ``clk`` and chain 7 on ``ring_clk``. In ``test_mode`` the clock gates
are open and the internal resets follow ``rst_n`` and ``ring_rst_n`` directly.

5 Port timing
=============

5.1 Budgets
-----------

Every port is registered inside the block. The budgets are the delay outside the block, counted from the
mean clock arrival at the block's registers, with a ``sky130_fd_sc_hd__buf_4`` driver and a 10 fF load on
every port. The minimum delay outside is 0 ns on every port. Table 7 gives the maximum.

================================================================  ============  =========  =================
Ports                                                             Clock         Direction  Outside (ns)
================================================================  ============  =========  =================
``pix_tdata``, ``pix_tvalid``, ``pix_tuser``, ``pix_tlast``       ``clk``       in         5.3
``pix_tready``                                                    ``clk``       out        5.3
``cmd_tdata``, ``cmd_tvalid``, ``cmd_tlast``                      ``clk``       in         6.7
``cmd_tready``                                                    ``clk``       out        6.7
``match_tdata``, ``match_tvalid``, ``match_tlast``                ``clk``       out        6.0
``match_tready``                                                  ``clk``       in         6.0
``ring_in``, ``ring_shift``, ``ring_capture``, ``ring_update``    ``ring_clk``  in         16.0
``ring_out``                                                      ``ring_clk``  out        16.0
``scan_in[6:0]``, ``scan_out[6:0]``                               ``clk``       both       40% of the period
``scan_in[7]``, ``scan_out[7]``                                   ``ring_clk``  both       16.0
================================================================  ============  =========  =================

``rst_n``, ``ring_rst_n``, ``scan_en`` and ``test_mode`` are bounded at 13.333 ns from the pin with no
hold check, because each reaches both clock domains and none is sampled as data.

5.2 Insertion delay
-------------------

The budgets hold as plain cycle budgets only when the parent clocks its own registers at the block's mean
clock arrival. The parent must therefore balance its tree to the mean insertion delay of Table 8, measured
from the block's clock pin. Each budget in the hand-off SDC refers to one register near that mean at every
corner (``-reference_pin``). The means are those of the port registers from sign-off, and the earliest and
latest sinks come from the project's clock report, both on run 046's final database.

==============  ===========================  ===========================
Corner          ``clk`` mean (min to max)    ``ring_clk`` mean (min to max)
==============  ===========================  ===========================
ss_100C_1v60    3.183 ns (2.81 to 3.46)      2.389 ns (2.23 to 2.68)
tt_025C_1v80    1.763 ns (1.54 to 1.92)      1.357 ns (1.25 to 1.52)
ff_n40C_1v95    1.167 ns (1.02 to 1.25)      0.900 ns (0.84 to 1.00)
==============  ===========================  ===========================

Run 046's clock tree meets the specification's 3.5 ns insertion and 0.7 ns skew at every corner, after
the post-route stage's clock skew trim, and the base revision is signed off on that database. The parent
must take these figures from the Liberty models and SDC of the revision that it places.

6 SRAM timing
=============

The SRAM macros have a typical Liberty view only (TT, 1.8 V, 25 C), which serves at every corner with a
cell-delay derate of 0.90 early and 1.10 late, twice the 5% applied to the cells. The run-time copy of each
view drops the 0.04 ns transition limit on the address and mask pins, which no cell of the kit meets, and
those pins are held to the SDC's maximum transition instead. Each ``dout1`` pin drives at most 27.56 fF.
Read data comes after the falling edge, so a strip read has half a period for the macro, its wire and the
capture register.

Every figure on a path through an SRAM is therefore an estimate. No port path passes through an SRAM, so
the block's Liberty models and port budgets do not rest on the SRAM views, but the block's internal closure
at the slow and fast corners does.

7 Revisions and views
=====================

7.1 Revisions
-------------

Table 9 gives the two revisions. The flight revision is the base revision's routed database brought to the
tighter hold and transition limits by an ECO that keeps the RTL, macro placement, pins, outline and clock
tree.

========  ==============================  ===================================  ==========================================
Revision  Parts                           Database                             Constraints
========  ==============================  ===================================  ==========================================
Base      Engineering model               ``build/flow/6_final.odb``           ``constraints/cdm_func.sdc``, ``cdm_shift.sdc``
Flight    Flight                          ``build/flight/6_flight.odb``        ``constraints/cdm_flight_func.sdc``, ``cdm_flight_shift.sdc``
========  ==============================  ===================================  ==========================================

Both are rebuilt from a clean checkout. ``make gds`` builds the base database and GDS, and ``make
flight-gds`` builds the flight database and GDS from a copy of the base database. ``make views`` writes the hand-off views
of both into ``build/handoff/base`` and ``build/handoff/flight``, rebuilding whatever database is out of
date, and reads every view back. ``make views-base`` and ``make views-flight`` do one revision.
``BASE_DB``, ``FLIGHT_DB`` and the other variables of ``flow/handoff.mk`` name other databases. Nothing
under ``build/`` is committed.

7.2 Views
---------

Table 10 lists the views of one revision and how the check reads each back. The check fails on a view that
is missing, empty or not read, and ``make views-bad`` shows it failing on a damaged copy.

=========================  ============================================  ==========================================
File                       Content                                       Read back
=========================  ============================================  ==========================================
``cdm.gds``                Layout, the revision's own GDS                KLayout: one top cell ``cdm``, no empty
                                                                         cell, shapes on met1 to met5
``cdm.lef``                Abstract with pins, supply straps,            OpenROAD: a BLOCK whose pins match the
                           obstructions and antenna areas                netlist's ports, with antenna data
``cdm.v``                  Netlist without supply pins or fill, tap      OpenROAD: linked
                           and decap cells
``cdm_pwr.v``              Netlist with VPWR and VGND, every cell        OpenROAD: linked, with both supply ports
``cdm_CORNER.spef``        Parasitics at ss (max rules), tt (nominal)    OpenSTA on ``cdm.v``: every driver with
                           and ff (min rules)                            a load annotated
``cdm_CORNER.lib``         Timing model of ``func`` at the corner        OpenSTA: pins match the ports, timing arcs
``cdm_func.sdc``           Functional constraints as signed off          OpenSTA on ``cdm.v`` with the SPEFs, no
                                                                         warning
``cdm_shift.sdc``          Shift constraints as signed off               OpenSTA on ``cdm_pwr.v``, no warning
=========================  ============================================  ==========================================

OpenROAD's abstract carries no antenna data. The hand-off flow adds to each signal pin the gate area
(``ANTENNAGATEAREA``) and diffusion area (``ANTENNADIFFAREA``) of the cells on its net inside the block,
so that the parent's antenna check can protect the nets that cross the edge. Partial metal areas are not
given. Layers li1 to met4 are obstructed over the whole outline.

Each Liberty model is written in a session with only its own corner loaded, since with several loaded the
fast model gets the slow clock-to-output. It is written from the functional constraints without their
driving cells, because the model would otherwise count the clock port's driver into every arc. The models
carry no clock uncertainty or transition limit, which come from the parent's constraints, so the base and
flight models of one database are the same. There is no model of the shift mode. The hand-off SDC names
the SRAM views by their library names in its derates, so the parent must load the typical SRAM views under
those names.

7.3 Trial
---------

The hand-off flow last ran on run 046's final database (commit f6b26f1), which is signed off: ``make
views-base`` took about 10 min, every view passed the check (``check_views: build/handoff/base, 12 views,
PASS``), and ``make views-bad`` failed as it should. ``make views-base`` gave the same result on the final
databases of runs 037, 038c, 040, 041, 043 and 045, and again on run 046's in the checkout. ``make
views-flight`` ran on run 048a's flight database, which is signed off: every view passed the check
(``check_views: build/handoff/flight, 12 views, PASS``). Table 11 gives the
views' sizes on run 036's database and the session that writes each, with the session times of the
first trial on run 017's.

=========================  ==============  ======================================
File                       Size            Session
=========================  ==============  ======================================
``cdm.gds``                198.1 MB        copied
``cdm.lef``                39 kB           layout, 2.3 min with the netlists and
                                           SPEFs
``cdm.v``                  12.3 MB         layout
``cdm_pwr.v``              77.3 MB         layout
``cdm_CORNER.spef``        147 to 154 MB   layout
``cdm_CORNER.lib``         126 kB          one a corner, 40 to 46 s each
``cdm_MODE.sdc``           71 kB           one a mode, 2 min each
=========================  ==============  ======================================

The flight constraints were run through the same steps on run 017's database as well, to try the flight
revision's path, and all twelve views passed.
