Run r13: the top through routing on the 192 um strip
====================================================

The top of r12 was placed on the specification's outline but had not been
through its clock tree. Its clock stage ran 40 minutes in the global route
that balances the taps and was stopped. This run finds the causes of that
overflow, routes the top, and rebuilds the partition on the technology
set-up that ``make tech-check`` now accepts and with timing views that carry
the on-chip derate in their setup and hold values.

Horizontal capacity under the report buffers
--------------------------------------------

Probe global routes of the top's placement (``global_route
-allow_congestion`` on ``7_detail_place.odb``, without the clock trees)
left overflow only at the inner ends of the two report buffers, at x 1,300
to 1,350 um and 2,420 to 2,450 um, at the height of the strip below each
memory. Over a partition the top has no horizontal layer, and the memory
blocks Metal2 to Metal4 and leaves Metal5 crossed by its supply straps every
10 um, so that the strip's horizontal wires pass in the 89 um between the
memory and the partitions. Counted on the placement, 339 nets cross the
vertical line at the inner end of the first buffer in that band, among them
the memory's data buses, the first partition's report link and the
sequencer's broadcasts. The memory is 784 um wide and the first partition's
north pins end 720 um before the second partition's begin, so no position
of the buffer avoids the cut.

A placement blockage of 25% density at the buffers' inner ends emptied
those gcells completely and moved the clump of merge and sequencer cells
west, where the overflow grew to 273. It was not kept. The layer reserves
of Metal3 and Metal5, the strip's two horizontal layers, were lowered
instead:

============================================= ===================== ==========
probe global route                            rounds                overflow
============================================= ===================== ==========
placement, Metal3 0.5, Metal5 0.15            30                    97
placement, Metal3 0.4, Metal5 0.10            30, then 60           31, 26
placement, Metal3 0.2, Metal5 0.10            30                    0
placement, Metal3 0.3, Metal5 0.05            30                    0
clock tree, Metal3 0.2, Metal5 0.10           30                    62, then 37
clock tree, Metal3 0.1, Metal5 0.05           30                    0
============================================= ===================== ==========

The clock-tree rows were routed on a copy of the clock stage saved before
its first global route. The first of them, 62, also held 32 of overflow in
the rows under the partitions, where the ring H-tree's arms ran from the hub
straight towards the partitions' west pins, across the partitions' lower
corners, and their buffers were legalized into those rows among the
converter pins' wires. The arms now run along the bar and then straight to
the pin. The tree builder's wider rule on its upper nets was also dropped,
since global routing turned it off net by net (GRT-0273) for 14 minutes and
still overflowed. With both, 37 remained at the report buffers, and the
reserves of 0.1 and 0.05 cleared it in 46 s.

The top was then built from synthesis. Its clock stage and global route
finished without overflow, and its worst slew on the test-control trees was
0.448 ns on ``scan_mode`` and 0.228 ns on ``scan_en``, against the target of
0.6 ns.

Technology set-up and timing views
----------------------------------

``make tech-check`` failed on 32 of 173 items because it held the set-up to
the technology LEF alone, while the kit states tracks, wire resistance and
via resistance differently in its track file, its OpenRCX rules and its
LibreLane fit. The check now takes the statement that sign-off judges with
(``doc/flow.rst``, Kit references), and the generator and the correlation
writer raise every value below its floor: Metal1 capacitance from 1e-10 to
6.88e-5 pF per um, the vias to the LEF's resistance, ten times the fit's,
and Metal4 resistance to 4.40e-4 kohm per um at both levels.

``write_timing_model`` sets the SDC's derates aside while it times the
block, and a cell-delay derate at the user reaches the model's delay arcs
but not its setup and hold checks. The views now take their setup and hold
groups from a second model written from derated delays
(``flow/lib/timing_model.tcl``), for the top's flow as for the hand-off.

=================================== ===================== =====================
check                               before                after
=================================== ===================== =====================
``make tech-check``                 32 of 173 items fail  192 items, PASS
``make tech-check-bad``             fails as designed     fails as designed
``make handoff-check`` on r11       6 of 6 cases fail     0 of 6 fail, within
                                                          0.01 ps
r11 B top hold, fast, on the        +0.085 ns             +0.067 ns
partition's derated views
=================================== ===================== =====================

Partition
---------

The partition was rebuilt from synthesis on the new technology set-up,
whose Metal1 capacitance, via resistances and Metal4 resistance were raised
to the kit's floors. Its sign-off run
(``signoff run signoff/mer_part.toml --out build/signoff/mer_part -j 8``)
passed every check but the record, whose count of excepted endpoints was
7,564 against 7,560 recorded. ``signoff run signoff/mer_part.toml --only
exceptions,record --record`` renewed that figure, and a second whole run
with ``--record`` gave::

    SIGNOFF PASS mer_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=============================== ============== ==============
figure                          r12 B          r13
=============================== ============== ==============
setup slack, slow (ns)          +0.328         +0.248
hold slack, fast (ns)           +0.064         +0.062
placed cells                    23,398         23,404
cell area (um2)                 431,824        431,925
power on the workload (mW)      18.07          18.07
static IR drop, VDD             0.087%         0.087%
=============================== ============== ==============

The partition's own checks on r13 passed. ``make rc-correlation
BLOCK=mer_part``::

    layer Metal2: mean ratio 0.998, spread 0.128, 57.0% of 4387 parts within 10%: PASS
    layer Metal4: mean ratio 0.987, spread 0.227, 26.0% of 2134 parts within 10%: PASS
    nets: whole-net mean ratio 0.992, spread 0.144 (0.51 to 1.61), 53.2% of 5927 nets within 10%: PASS
    paths: 200 worst setup paths of the global-route estimate against
      build/mer_part/10_detail_route_slow.spef, data path delay mean ratio 0.998,
      spread 0.014 (0.976 to 1.041), 100.0% within 5%, judged on every path: PASS

``make stage-margins BLOCK=mer_part`` passed in both modes, and ``make
scan-sim BLOCK=mer_part NETLIST_STAGE=final`` shifted all 8 chains of the
final netlist (2,332 cycles).

Top
---

The routed top before its repair stage, with the report buffers at the
north edge beside the middle partitions' north pins:

.. image:: r13-mer_top-routed.png
   :width: 620

The flow's own figures, with global-route parasitics at the slow and fast
corners:

=================================== =====================================
figure                              ``mer_top``, r13
=================================== =====================================
setup WNS / TNS, placement (ns)     0.000 / 0.000
setup WNS / TNS, clock tree (ns)    -0.020 / -0.071
global-route overflow               0
setup WNS / TNS, global route (ns)  -0.432 / -1.973
worst hold slack, global route (ns) -0.017
setup WNS / TNS, routed (ns)        -0.675 / -5.688
router violations, routed           0
cells, routed                       11,952 (296,789 um2)
signal wire length                  1,572 mm (Metal2 232, Metal3 636,
                                    Metal4 185, Metal5 518, TopMetal1 1)
=================================== =====================================

The failing paths all end in the merge's ``write_data`` and ``fill_count``
registers. ``write_data`` is clocked behind the merge's write gate, which
the tree builder reached through a leaf that drove 0.60 pF into four clock
gates, so that the gate's output arrived 0.80 ns after the launching
registers of the free tree at the slow corner. Hold repair before routing
put up to four delay cells of 0.7 ns each on those paths, and extraction
showed up to 1.2 ns of hold slack still beyond some of them.

On the extraction of the routed database, the repair stage found setup
at -1.557 ns on 142 endpoints, 43 slew violations (up to 3.74 ns on
``u_merge/wire1062/A``) and hold at -0.138 ns on 20 endpoints. Sizing and pin
swaps brought setup to -0.136 ns on two endpoints (``u_part2/scan_en``),
``repair_design`` inserted 39 buffers, and hold repair 7 delay cells. The
stage's detailed route of the changed nets then fell from 6,214 violations
to 92 in six rounds and stayed in its seventh guides-tiles round on a single
thread for more than 35 minutes, where this state was recorded. The stage
had not ended, so the top has no final database, GDS or sign-off run on the
new outline.

Survivors of the top's mutant draw
----------------------------------

Survivors 0 and 16 of the top's draw are now proved rather than argued
(``tb/formal/prove_survivors.py``, ``make proofs``). Survivor 0 forces bit 10
of the edge unit's trail window on. The proof compares ``mer_edge`` with its
mutant under free inputs and an asynchronous reset at any time, in the
functional mode, with detections at least nine samples apart between
resets, as the local-maximum rule of the specification's CFAR section gives
them. Under these conditions the forced bit adds a trail only where no lead
was found or no falling crossing lies in the window, and the width stays
limited to 255 as without it. Survivor 16 removes the reset from the first
stage of the core side's request synchronizer. The proof compares the
partition's configuration block with its mutant behind the partition's
reset synchronizers and ring node from power-on, in the functional mode and
with a core clock edge between any two ring clock edges. The ring side's
request then stays low until the core side has left reset, so the first
stage samples 0 at the release edge. Each proof has a variant that must
fail: adjacent detections for the edge unit, and free clocks for the
synchronizer. ``make proofs`` printed ``prove_survivors: 18 of 18 as
expected`` in 26 s. That the CFAR meets the spacing rule is checked by the
bench only, and neither proof covers the shift mode.

What failed or went unchecked
-----------------------------

* The top's repair stage did not finish, and neither fill, the final
  database, the sign-off run nor the project's checks on the top (flat
  timing, clock report, scan and reset simulations, strict antenna deck,
  IR shares, hand-off views) ran on the new outline.
* An ECO stage that takes surplus hold delay cells off the failing setup
  paths was written and withdrawn untried once the repair stage's sizing
  brought setup to -0.136 ns. The clock gate's late arrival behind the
  0.60 pF leaf is the cause to fix in the next run.
* The placement blockage trial and the clock-stage trials ran on copies of
  the flow in a scratch folder and are not part of the flow.
