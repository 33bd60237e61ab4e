r12 Die outline for one channel, test-control trees and corrected estimate
==========================================================================

The review of r11 found the die about 18% larger than the partition's
utilization gave. The partition's core width was held at two waveform
memories and the 80 um north gap, a rule written for two channels. With
one channel the partition has one waveform memory and one walk memory, so
that rule, and not the die ratio, set a partition of 929.28 x 892.08 um
and a top strip of about 348 um. The partition now places its waveform
memory flush with the north-west corner and its walk memory, mirrored,
flush with the north-east corner, both pins south, with ``clk_core`` and
the top's pins in the gap between them. The width comes from the die ratio
with a top allowance of 225 um, which is the strip of 165 um for the report
buffers and their pin channel plus the top's margins. The cases of the new
floorplan were worked on its database while the first placement ran, and
are entered in the design review as FP-1 to FP-8. Two of them failed and
were fixed before the runs below. Over each memory only one Metal5 VDD
strap crossed the lower ``VDD!`` pins, so the memories' straps now stand
3 um lower (FP-5), and the partition's first run was stopped at detailed
routing and started again from its grid. The top's core trunk would have
run diagonally through the third partition to the H-tree's root, which
moved east with the partitions' clock pins, so the trunk now rises straight
up the middle channel and then runs along the bar (FP-3).

The top's two slew pins in r11 were on ``scan_mode``, which case analysis
holds, so repair left its net to chance. ``scan_mode`` and ``scan_en`` now
get trees of their own in the top's clock stage
(``flow/lib/test_controls.tcl``): groups of at most eight loads within
400 um at the leaves, twice that span a level up to 1,600 um, and a run of
repeaters every 800 um from the port to the root, built to a slew of
0.6 ns. The stage reports the worst slew on each tree.

Flat timing missed the ``rpt_ready`` budget by 0.053 ns in r11 B. Flat
timing counts port budgets from the die's mean clock arrival, which the
partitions' registers set 0.08 ns after the top's own, and the capture
registers sit at the early end of the top's tree. The top's flow now
repairs the report stream's ports against a budget 0.25 ns tighter than
the sign-off's, so the RTL stays as frozen.

The global-route estimate read whole nets 18% above extraction on the
routed partition of r11, and 3% of the 200 worst paths lay outside 5%. The
estimator lays a wire on Metal2 from every pin to the centre of its routing
cell, besides the route, which already reaches that centre, and on r11's
partition that gave 66% more Metal2 than was routed. The global-route
stage now scales each layer's capacitance by the layer's routed length over
the length that the estimator lays on it, with factors that
``make rc-correlate-write`` writes for each level (``mer_part`` Metal2
0.634). Placement keeps the plain values.

The top's report buffers were clocked 0.65 ns before its registers in r11,
by a macro tree that the tree builder made of its own. Clocked with the
registers, in a trial clock stage on r11's placement, their inputs needed
651 to 834 hold delay cells at the fast corner, while a read takes 5.15 ns
from the clock at the slow corner and gains the early clock. The memories
are now fed from the top's tap through a buffer of their own, as a designed
skew with a budget of 0.4 to 0.9 ns in the specification's clocking
section, and the clock report judges it at the slow corner.

The own IR-drop check now takes each level's activity from the workload of
that level's sign-off run, as the sign-off's own drop does, and reports the
default activity beside it.

The partition's first sign-off on the new outline failed its electrical
check on two clock buffers, ``clkbuf_0_u_report_port/out_clk`` and
``pending_clk``, each driving 16 leaves against the fanout limit of 8 in
both modes. The tree builder leaves such a root at times, and the top
already split its loads by position. That split now lives in
``flow/lib/clock_fanout.tcl`` for both levels, and the partition was built
again from its clock tree (run r12 B). The r12 B tree's log shows both
roots split into two groups.

Partition
---------

The routed partition of r12 B, with the memories at the north corners and
the north pins between them:

.. image:: r12-mer_part-routed.png
   :width: 420

The corrected estimate holds on the routed partition. From
``make rc-correlation`` on r12 B::

    layer         routed gcell route  pin wires  route/rt    all/rt  derived     held
    Metal2        187095     171785     123314     0.918     1.577    0.634    0.634
    paths: 200 worst setup paths of the global-route estimate against
      build/mer_part/10_detail_route_slow.spef, data path delay mean ratio 1.001,
      spread 0.010 (0.974 to 1.041), 100.0% within 5%, judged on every path: PASS
    rc-correlation mer_part: PASS

Top
---

The top's flow on the new outline placed with setup met, and its clock
stage then spent over 40 minutes in the global route that balances the
taps, turning off the clock nets' non-default rules one by one, and was
stopped. A probe global route of five congestion rounds on that placement
gave 3,805 overflow, 2,484 of it horizontal. The overflow lay in two
places. The 15 um strip west of the first partition has 60 vertical tracks
at a gcell column, and at y 850 to 970 um about 70 nets needed them,
because the placer had put 57 cells of the ring logic there, whose own nets
then joined the 22 ring links down the strip, and what found no room
crossed the partition. Under the report buffers, which stood over the
middle partitions' north pins, 74 um of strip had to carry those
partitions' report links and the buffers' own pins. Both causes come from
the lower strip.

The report buffers now stand beside the middle partitions' north pins
instead of over them, and a placement blockage keeps cells out of the
strip west of the first partition above its scan pins. On a fresh
placement of the top with these changes, setup is met and the probe
global route gives 487 overflow:

============================================== ======================== ======= ===========
top placement                                  overflow M2/M3/M4/M5/TM1 total   setup WNS
============================================== ======================== ======= ===========
r12, buffers round the centre                  605/1394/698/1090/18     3,805   0.000
scan ports beside the first partition          617/1432/664/1048/25     3,786   0.000
layer reserves lowered (route only)            507/499/361/150/0        1,517   --
buffers beside the middle partitions' pins     66/376/86/234/1          763     0.000
west strip free of cells above the scan pins   91/861/90/1244/15        2,301   -0.105
both of the last two (now in the flow)         1/213/1/272/0            487     0.000
============================================== ======================== ======= ===========

The remaining overflow lies at x 1,200 to 1,500 um next to the second
partition's pins, and about 120 of it on one return net from the fourth
partition's east pins, whose repeater the placement's repair put in the
channel west of that partition. The top has not been through its clock
tree or routing on the new outline, so none of its sign-off figures below
belong to the new outline.

.. image:: r12-mer_top-placement.png
   :width: 620

Sign-off of the partition
-------------------------

``signoff run signoff/mer_part.toml --out build/signoff/mer_part -j 8
--record`` on r12 B::

    SIGNOFF PASS mer_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

========================================= ==================== ====================
figure                                    r11                  r12 B
========================================= ==================== ====================
die                                       929.28 x 892.08 um   864.00 x 960.12 um
die area                                  828,992 um2          829,544 um2
setup slack, slow corner                  +0.471 ns            +0.328 ns
hold slack, fast corner                   +0.060 ns            +0.064 ns
placed cells                              23,438               23,398
power on the workload                     18.24 mW             18.07 mW
IR drop, VDD and VSS                      0.094% at worst      0.087% and 0.073%
paths within 5% of extraction             97.0%                100.0%
whole-net global-route estimate           1.176                1.000
========================================= ==================== ====================

The own checks on r12 B passed: ``rc-correlation``, ``stage-margins`` in
both modes, and the scan shift simulation of the final netlist (8 chains,
2,332 cycles). The first sign-off of r12 (A) gave SIGNOFF FAIL on the
fanout limit alone, with setup +0.254 ns and hold +0.074 ns.

Not run on the new outline
--------------------------

The top has no routed database on the new outline, so flat timing, the
clock report, the top's scan and reset simulations, the strict antenna deck
and the IR shares did not run on it. The IR shares with the workload's
activity, the designed skew and the test-control trees were run on r11's
databases and placement instead, with the figures given above and in the
README. A second attempt of the top with the new floorplan reached its
clock stage, whose balancing global route again turned off clock
non-default rules, and had not finished when this record was written.
