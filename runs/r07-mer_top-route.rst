r07 First routes of the top
===========================

The top was taken from placement to a routed database and GDS with the
stages that the partition uses (``make final BLOCK=mer_top THREADS=4``), on
the partition's views written from its final database. The top's own
clock trees and the antenna diodes at the partitions' edges are built in
``flow/mer_top/clock.tcl`` and ``flow/lib/hardened_antennas.tcl``. Five
runs reached global routing, each restarted from the stage that its change
touched, and three of them were routed in detail.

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
global route ended with no overflow.

Run A's clock-tree stage also showed the tree builder's own tree for
``clk_ring`` reaching the partitions' pins with slews of 1.03 ns to
1.63 ns, and ``scan_mode`` slews of up to 4.3 ns at the partitions' pins and
reset muxes, which repair leaves alone because of the case analysis. From
run B on, ``clk_ring`` has a trunk and H-tree of its own and the
``scan_mode`` net is repaired with the case analysis lifted. Run B still
had one buffer of ``u_stream/out_clk`` with a fanout of 16, which run C
splits into two.

Run C was routed in detail and streamed. At global route, the routed
estimate reached the partitions' ``clk_core`` pins 1.105 ns to 1.166 ns
after the port at the slow corner, 61 ps apart, although the legs of the
H-tree are equal. The guides showed why: the east bar's first leg ran on
Metal3 and the west bar's on Metal5::

    clknet_core_bar_west_1 Metal1 28 Metal2 28 Metal3 28 Metal4 98 Metal5 496
    clknet_core_bar_east_1 Metal1 28 Metal2 28 Metal3 504

Run D routes clock nets on Metal4 and Metal5 alone. The pins then lay
within 20 ps of each other, but the taps had been balanced on placement
parasitics, which take every clock wire at the mean of Metal4 and Metal5,
and the routed bars run on Metal5 with half of Metal4's capacitance. Routed,
the top's registers of ``core_clk`` stood 0.184 ns after the partitions'
registers at the slow corner. Run E balances the taps on a first global
route inside the clock-tree stage, which made that stage 100 s longer. It needed
three delay buffers for ``clk_core`` where run D had four, and the offset
fell to 0.092 ns at the slow corner and -0.007 ns at the fast corner. The
offset of ``ring_clk`` stayed at 0.49 ns: the ring's tap buffer was
legalized 500 um east of where it was placed, after the balance::

    clkbuf_ring_trunk_0 sg13g2_buf_16 7.68 910.98
    clkbuf_ring_top_tap sg13g2_buf_16 514.08 971.46

Runs D and E were routed in detail and streamed, and run E's database is
the one in ``build/mer_top``.

=================================== =============== =============== =============== =============== ===============
figure                              run A           run B           run C           run D           run E
=================================== =============== =============== =============== =============== ===============
setup WNS / TNS, placement (ns)     -0.109 / -0.483 not kept        -0.032 / -0.061 -0.032 / -0.061 -0.032 / -0.061
setup WNS / TNS, clock tree (ns)    -0.031 / -0.060 -0.015 / -0.040 -0.014 / -0.035 -0.014 / -0.035 0.000 / 0.000
worst hold slack, clock tree (ns)   0.045           0.044           0.044           0.044           0.044
electrical violations, clock tree   17              1               0               0               0
global-route overflow               20              4               0               0               0
setup WNS / TNS, global route (ns)  --              --              0.000 / 0.000   0.000 / 0.000   0.000 / 0.000
worst hold slack, global route (ns) --              --              0.042           0.050           0.050
``clk_core`` pins, slow (ns)        --              --              1.105 - 1.166   1.096 - 1.116   1.093 - 1.095
``core_clk`` top after partitions   --              --              +0.274 / +0.070 +0.184 / +0.030 +0.092 / -0.007
``ring_clk`` top after partitions   --              --              +0.215 / -0.144 +0.487 / +0.080 +0.490 / +0.082
router violations, end              --              --              0               0               0
antenna violations after routing    --              --              4, then 0       4, then 0       4, 1, then 0
antenna diodes                      --              --              621             620             612
cells (fill excluded)               --              --              10,125          10,102          10,028
=================================== =============== =============== =============== =============== ===============

The timing figures are the flow's own, at the slow and fast corners with
placement or global-route parasitics. Clock arrivals are the mean of early
and late, counted from the clock port, with global-route parasitics. The
rows "top after partitions" give the top's registers' mean arrival less the
partitions' registers' (their pins' mean arrival plus the middle of the
clock tree paths in the partition's timing view), at the slow and the fast
corner. The antenna diodes count those placed at the partitions' edges, 614 in
runs C and D and 606 in run E. In run E the eight clock pins of the
partitions got none, most likely because the first global route, which now
runs before the diodes are placed, marks the clock nets as clock nets, and
the diode script takes signal nets only.

Run times of run E with four threads: placement 53 s (run D's), clock tree
2 min 57 s, global route 1 min 51 s, detailed route 12 min 49 s with two
antenna rounds, fill 5 s, final database 29 s, GDS 11 s. Run E's routed
signal wiring is 1,311 mm long (Metal2 199 mm, Metal3 472 mm, Metal4
142 mm, Metal5 497 mm, TopMetal1 2 mm) with 84,051 vias.

Not done: extraction and sign-off of the top, and the stricter antenna
deck on the top's GDS.

The routed top of run E, drawn from ``final.odb`` by ``flow/lib/image.tcl``
with ``IMAGE_STAGE=final``:

.. image:: r07-mer_top-routed.png
   :width: 600
