r07 First routes of the top
===========================

The top was taken from placement to a routed database and GDS with the
stages that the partition uses (``make final BLOCK=mer_top THREADS=4``), on
the partition's views written from its final database. The top's own
clock trees and the antenna diodes at the partitions' edges are built in
``flow/mer_top/clock.tcl`` and ``flow/lib/hardened_antennas.tcl``. Three
global routes were judged before the one detailed route.

Run A used the partition's global-route adjustments (65% of Metal2, 50% of
Metal3 and 15% of Metal4, Metal5 and TopMetal1 kept free). Global routing
ended with an overflow of 20 and stopped the flow (``GRT-0116``). All
sixteen congested cells lay within 50 um of the north-west corner of
``u_part0``::

    violation type: Horizontal congestion
        srcs: net:net1281 net:net1285 net:net2104
        comment: capacity:0 usage:3 overflow:3
        bbox = (21.6000, 900.0000) - (28.8000, 907.2000)

The strip between the die's west edge and ``u_part0`` is 15 um wide. It
carried all 72 scan ports, spread along that edge below the top's strip,
towards the strip and the three other partitions, together with
``u_part0``'s ring links from the top's ring node. In run B only the scan
ports of ``u_part0`` stay there, and the others, ``scan_en`` and
``scan_mode`` enter beside the strip with the ring ports. The overflow fell
to 4, in two cells at the same corner (20 ring-link nets in a cell with
capacity for 18). Run C keeps Metal4 whole and 55% of Metal2 free at the
top, where Metal4 carried 8% and Metal2 20% of their capacity in run B. Its
global route ended with no overflow, and the detailed route followed.

Run A's clock-tree stage also showed the tree builder's own tree for
``clk_ring`` reaching the partitions' pins with a slew of 1.03 ns to
1.63 ns, a buffer of ``u_stream/out_clk`` with a fanout of 16, and
``scan_mode`` slews of up to 4.3 ns at the partitions' pins and reset muxes,
which repair leaves alone because of the case analysis. From run B on,
``clk_ring`` has a trunk and H-tree of its own, the oversized fanout is
split, and the ``scan_mode`` net is repaired with the case analysis lifted.
The clock-tree stage then reported no electrical violation.

=================================== ============== ============== ==============
figure                              run A          run B          run C
=================================== ============== ============== ==============
setup WNS / TNS, placement (ns)     -0.109 / -0.483 same           same
setup WNS / TNS, clock tree (ns)    -0.031 / -0.060 -0.015 / -0.040 -0.014 / -0.035
worst hold slack, clock tree (ns)   0.045          0.044          0.044
electrical violations, clock tree   23             1              0
global-route overflow               20             4              0
=================================== ============== ============== ==============
