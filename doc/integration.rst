.. ------------------------------------------------------------------------------
.. integration.rst      Notes for integrating the cdm block
.. ------------------------------------------------------------------------------

================================
Spittal-CDM: integration notes
================================

1 Block
=======

``cdm`` is one flat hard block in sky130_fd_sc_hd with ten sky130 SRAM macros inside it. Its outline is a
3:2 rectangle of 3,339 x 2,225 um (run 001 netlist, 45% starting utilization). Signals use met1 to met4 and
the power grid met4 and met5, so the parent can route over the block on met5 only where it keeps clear of the
block's met5 straps.

2 Pins
======

Table 1 gives the edge of each port group.

=========================================================  =====
Ports                                                      Edge
=========================================================  =====
``pix_*``                                                  West, at the height of the central channel
``cmd_*``                                                  North
``match_*``                                                East, near the north-east corner
``clk``, ``rst_n``, ``ring_*``, ``scan_*``, ``test_mode``  South, ``clk`` near the middle of the width
=========================================================  =====

3 Clocks and resets
===================

``clk`` runs at 75 MHz and ``ring_clk`` at 25 MHz, with no phase relation between them. In the shift mode
both run at 25 MHz. Each reset is asynchronous and is released inside the block by its own synchronizer, so
the parent needs no reset timing beyond the minimum lengths in the *cdm interface*, section 4. The port
budgets in the constraints are counted from the mean clock arrival at the block's registers: the parent must
present inputs no later than the budget after its own launch edge, seen at the block's clock pin.

4 Constraints
=============

``constraints/cdm_func.sdc`` and ``constraints/cdm_shift.sdc`` hold the two modes. They assume a buf_4
driver and a 10 fF load on every port. Both modes bound the crossings between the two clocks to one ``clk``
period with no hold check.

5 Test
======

``scan_en`` and ``test_mode`` must be held low in functional operation. Chains 0 to 6 shift on ``clk`` and
chain 7 on ``ring_clk``, each between ``scan_in[n]`` and ``scan_out[n]``. In ``test_mode`` the clock gates
are open and the internal resets follow the reset pins.

6 Views
=======

The hand-off views (GDS, LEF, Liberty, netlist, SPEF and SDC) come from the routed database, which is not
built yet. The flow currently ends at placement.
