.. ------------------------------------------------------------------------------
.. 003-mutants.rst      Surviving mutants and the frames added for them
.. ------------------------------------------------------------------------------

========================
Runs B01 to B03: mutants
========================

With the nine bench runs, ``signoff run signoff/cdm.toml --only lock,design,bench,mutants`` caught 25 of
30 mutants over all modules, one short of the bar:

::

    fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    survivor: rtl/cdm_peak.sv:413 u_peak.top_score_q[4] inverted in the peak-ratio product
    survivor: rtl/cdm_divider.sv:58 bit 11 of the initial low part stuck at 1
    survivor: rtl/cdm_matcher.sv:490 u_matcher.d2_q[2] stuck at 1 in 'd2_q < best_q'

Each survivor needed a value that the scenes never reached: a second peak within a few counts of the ratio
threshold, a crater close enough (zc from 1,025 to 2,048) for the low dividend bits to change the quotient,
and two predictions 1/16 px apart whose distances differ by one count. A new image with these craters, a
second configuration, a 65th crater in the edges case and saturating list-full counters in the order case
were added to the generator. The bench still has nine runs, 23 s together on a quiet machine.

==============================  ==========  ==========
Figure                          B01         B02, B03
==============================  ==========  ==========
Mutants, all modules            25 of 30    28 of 30
Mutants, control logic          16 of 20    18 of 20
Lines covered                   99.68%      99.94%
Branches covered                98.52%      99.46%
==============================  ==========  ==========

Four survivors remain, and no input can show them. The template's ``count_q`` is loaded before every use.
The projector's ``wait_divider`` mutant moves a stall by one step and leaves every record equal, which only
a cycle-exact check of phase B could see. ``!frame_start`` in the pixel receiver and the scheduler's clear on
a stale frame differ only from the proof's all-zero start state.

Uncovered: saturation of the 16-bit ``unlisted`` counter (65,536 craters), a buffered beat meeting a busy slot
(prevented by the port look-ahead), the projector's default multiplier tag, and the reset synchronizer's
test-mode arm, which the scan simulation will reach.
