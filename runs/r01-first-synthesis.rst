r01 First synthesis of the partition
====================================

The whole partition RTL was synthesized with the project's flow
(``make synth BLOCK=mer_part``, Yosys with hand-built parallel-prefix adders
and a delay-driven ABC script on the baseline loop and the dividers), once
with the planned two channels and once with one. Cell counts exclude the
memories and include the clock gates.

Cells per unit of one channel against the plan's per-unit table (halved
for one channel):

=========================================== ========= ============
unit                                        plan      synthesized
=========================================== ========= ============
correlators (two 16-term trees, delay line) 2,350     3,398
CFAR (running sums, scale product, maximum) 3,500     3,628
baseline, freeze and undershoot tracker     1,400     5,351
edge interpolation, dividers, capture       1,000     3,895
echo table                                  1,050     1,478
counters and configuration                  600       628
ring node, report port, shot input          650       1,316
total                                       10,550    19,738
=========================================== ========= ============

The partition came to 38,620 cells with two channels and 19,738 with one,
against a planned 17,500 and a locked ceiling of 35,000. One channel per
partition comes nearest the plan, so ``CHANNELS`` is set to 1 and the chip
has four channels. The specification's sizes were corrected.

The baseline unit is the largest departure. Its loop keeps the carry out of
the low twelve bits in a register so that the one-cycle update needs only
12- and 14-bit adders, and the undershoot tracker's area product stays in
carry-save form with a saturation flag. The edge unit runs two dividers on
every sample, so that each crossing's quotient is ready when a detection
arrives 24 cycles later. Both are candidates for a smaller implementation,
which would not change ``CHANNELS``, since a two-channel partition would
have to come below about 22,000 cells to be nearer the plan.

Not checked in this run: timing (see the placement records) and the
function of the synthesized netlist.
