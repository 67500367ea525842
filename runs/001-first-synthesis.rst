.. ------------------------------------------------------------------------------
.. 001-first-synthesis.rst   Cell count of the first full synthesis
.. ------------------------------------------------------------------------------

=========================
Run 001: first synthesis
=========================

The full RTL (commit 2fe0070, ``LANES`` = 8, all ten macros) was synthesized flat by ``make synth`` and
hierarchically by ``make synth-units`` for the count by unit, with the delay-driven ABC script and no adder
map at ss_100C_1v60. Yosys reported for the flat netlist:

::

    83791 5.41E+05 cells
    Chip area for module '\cdm': 541137.744000
      of which used for sequential elements: 192492.115200 (35.57%)

The count is 2.2 times the planned 38,000 cells, while the area is 18% above the planned 0.46 mm2. The
delay-driven mapping builds adders and comparators from many small cells. A first mapping for area, which
the units' engineers ran alone, gave about 45,000 cells but left 18- to 22-bit ripple carries that missed the
peak unit's stage by 2.4 ns. Table 1 gives the hierarchical count by unit.

=====================  ========  =========  ===========
Unit                   Planned   Cells      Area (um2)
=====================  ========  =========  ===========
cdm_corr with lanes    16,000    40,214     226,700
cdm_peak               2,000     13,691     81,100
cdm_sched              3,500     12,807     83,000
cdm_matcher            3,000     8,997      58,100
cdm_mult               2,500     7,380      38,500
cdm_projector          4,500     7,346      44,980
cdm_template           2,500     7,156      48,500
cdm_ring               800       2,748      24,405
cdm_cmd_rx             600       2,293      18,800
cdm_frame_ctrl         700       1,554      12,000
cdm_pix_rx             700       817        5,470
cdm_strip              1,200     640        8,020
=====================  ========  =========  ===========

The planned size was corrected in the specification (section 5) rather than met by padding or by cutting
function. The sizes that follow from it: the locked limit of 76,000 cells allows 114,000 synthesized cells,
so the size check holds, and the floorplan is sized from the synthesized area for 45% starting utilization
(die 3,339 x 2,225 um).

Not checked: the count after scan replacement and repair, which the placement run records.
