r02 Partition placed at 7.5 ns
==============================

The partition of one channel was taken through synthesis, scan
replacement, floorplan, memory and pin placement, power grid, global
placement with scan stitching and detailed placement
(``make place BLOCK=mer_part THREADS=4``, commit ``ee88367`` with
``CHANNELS`` = 1). Timing is at the slow corner with scan flops, clock
gates, 5% derates and 0.2 ns of setup uncertainty, ideal clocks with the
1.2 ns source latency estimate, and estimated wires.

The outline is 929.28 x 892.08 um at a starting utilization of 55.8%. The
waveform memory sits in the north-west corner with its pins facing south,
and the walk memory below it against the west edge.

.. image:: r02-mer_part-placement.png
   :width: 400

Worst endpoints of ``core_clk``::

    u_channel0/u_edge/u_divider1/operand_numerator[12]   8.101  8.243  -0.143
    u_channel0/u_echo_table/order[8]                     8.134  8.244  -0.110
    u_channel0/u_edge/u_divider1/operand_numerator[7]    8.114  8.198  -0.084
    u_channel0/u_echo_table/order[19]                    8.164  8.232  -0.068

The misses start at the corrected samples and end in the edge unit's
dividers, and in the echo table's rank list. Both are within 2% of the
period. The baseline loop (``u_baseline/base``) has 1.96 ns of slack, so
the split-carry loop of review finding DR-9 holds after placement.

================================ ==============
figure                           value
================================ ==============
placed cells                     21,390
cell area                        389,250 um2
placed utilization               58.3%
scan chains (clk_core)           7 of 451 to 452 flops
scan chain (clk_ring)            1 of 266 flops
WNS, TNS                         -0.143 ns, -0.737 ns
================================ ==============

``make check`` passed on this placement, and ``make check-bad`` saw the
check fail on all four faults of ``tests/cases/broken_floorplan.tcl``.
Hold, clock tree, routing and extraction were not run here.
