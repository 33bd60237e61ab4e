r24 The top of eight channels: first pass
=========================================

This run builds the derivative's top ``mer8_top`` from synthesis to global
route on its own floorplan files (``flow/mer8_top/``), which source the
four-channel top's where they are the same. The partition ``mer8_part`` was
built beside it, so the top ran on partition views that were not final. The
run decides the outline, the report buffers' gap, the placement of the
merge's link buffers and the spare clusters, and gives the placed figures
that review finding DV-1 asks for. Run 4, on the partition's final views,
stops at global route, since timing there is not nearly met, and run 2 was
routed to GDS and signed off beside it.

Synthesis
---------

``make synth BLOCK=mer8_top BUILD_DIR=build/mer8_top`` took 6 s. The table
counts each module's cells with its submodules, against the four-channel
top's synthesis at the same commit. The merge and the top node follow the
channel count, and the rest is the same logic.

====================== ========= ============ ===========
module                 instances ``mer8_top`` ``mer_top``
====================== ========= ============ ===========
``mer_merge``          1         2,752        2,770
``mer_link_buffer``    4, in the 511 each     511 each
                       merge
``mer_report_stream``  1         1,145        1,145
``mer_sequencer``      1         928          928
``mer_top_node``       1         495          517
``mer_partition_port`` 4         86 each      86 each
``mer_ring_master``    1         94           94
``mer_reset_sync``     2         4 each       4 each
top level              1         5            5
top's own cells                  5,771        5,811
====================== ========= ============ ===========

Partition views
---------------

The top ran on three sets of partition views, each copied into its own
build folder. The placement views of the partition's first placement give
its outline, 1,186.56 x 1,345.68 um, with ``clk_core`` at x = 593.28 um on
the north edge, and carry no clock tree. Their ``clk_core`` pin presents
the whole unbuffered clock net, 9.21 pF, and their clock tree path runs from
0 to 5.62 ns. On them the top's H-tree reached the partitions' pins 4.94 ns
after the port at the slow corner, and the tap balancing asked for 4.6 ns of
delay. Runs 1 and 2 therefore used provisional views written from the
partition's ``9_global_route.odb``, timed with clocks propagated on
placement parasitics, whose tree path runs from 1.44 to 2.06 ns at the slow
corner. Run 4 uses the views of the partition's final database, with a tree
path of 1.38 to 2.07 ns and 0.098 pF on ``clk_core``. The outline and pins
are the same in all three. The partition's final database had not yet
passed its own sign-off.

Scan replacement gives the same database on new timing views, so the views
were inputs of that stage alone, and the later stages stood on the old
ones. The derivative's top now takes the views among the inputs of every
stage.

Floorplan
---------

The four partitions stand in a row with 29.76 um channels, and their row
sets the die's width. The die is 4,881.60 x 1,629.18 um, three times as
wide as high, and leaves a strip of 253.26 um above the partitions. The
strip's height is derived from two needs. The top's cells at 52% need
164.98 um. The nets that cross under a report buffer need one horizontal
track each on Metal3 and Metal5 after the global router's reserves,
4.40 tracks per um, which reproduces the four-channel top's 397 nets in
89 um (r15). Counted on the netlist, as the nets that join the partitions,
port registers, ring master or sequencer beyond a buffer's inner end to
the rest of the top, 466 nets need 224.57 um with the buffer. The ratio
gives more than both. On the placement, 382 and 424 nets cross the two
inner ends in the band of 134.48 um below the memories, which holds 592
tracks.

The report buffers keep the four-channel top's gap, 1,077.44 um, centred
on the middle channel. Regions hold the merge and the report stream in
the gap, each partition's port registers above its north pins, and the
sequencer at the east end, during global placement. Without them the
placer drew the port registers towards the merge. The detailed placer
keeps every cell that is not in a region's group out of the region, repair
and port buffers among them, and with the regions kept it left 436 such
cells unplaced (DPL-0036). Both were scratch runs on a hand-made stand-in
of the partition's views, before the partition had placed. The regions are
therefore released once global placement has placed the cells, before the
scan chains are stitched. The global placer also counts 29,850 um2 of
fixed area inside every region, where the die has 23,890 um2 of placement
blockages, so each region is sized for that too.

Two fixes came from the first runs on the partition's views.

* The partitions' row leaves a strip of 15.36 um west of the first
  partition. The four-channel top spread that partition's scan ports up to
  the strip, and the buffer of ``scan_out[3]`` stood beside the blockage
  above the partition's scan pins with no row within reach (DPL-0036). The
  first partition's scan ports now lie beside its own scan pins.
* That blockage rose 847 um above the scan pins, and in the clock stage
  the ring trunk's buffers and the partition's antenna diodes there found
  no row within reach. The blockage now goes with the regions after global
  placement.

In the clock stage the tree builder put four buffers of the report
stream's gated clock above the die's north edge, and the global router
stopped on them with a range error. They are moved inside the core before
the balancing route.

The spare clusters, release 1.2's mix, are placed and fixed on a grid over
the strip before global placement. Their registers are sinks of the core
tree and stay off the scan chains, and their gates and ties are held from
repair once the grid has joined their supplies. A first run with a 16 by 2
grid gave 28 clusters and 2.4% of the cell area, over the target of 1% to
2%. The grid of 12 by 2 gives 20 clusters and 1.68% of the cell area at
global route. The project's spare check (``tests/spares/spare_distance.tcl``)
reads the farthest register 212.3 um from a spare cell on run 1's
clock-tree database and 265.2 um on run 4's global route, against 300 um,
with every spare register clocked.

.. image:: r24-mer8_top-placement.png
   :width: 620

Placement and DV-1
------------------

The figures below are run 4's, on the partition's final views, unless a
run is named. ``make place BLOCK=mer8_top BUILD_DIR=build/mer8_top
THREADS=4`` took 4 minutes and meets setup at the placement margin::

    detail_place: setup wns 0.000 ns, tns 0.000 ns, worst hold slack -0.527 ns (slow and fast corners)
    detail_place: 9647 cells, 250055 um2 of cells, 6573281 um2 of macros, utilization 86.9%

The paths of DV-1 at the slow corner, on the placement estimate with ideal
clocks against the placement margin of 0.15 ns, and on a global route of
the global-route stage's database with the built tree against that
stage's margin of 0.05 ns:

================================ ========== ============ ========================================= ===========
path                             placement  global route worst start and end at placement          apart
================================ ========== ============ ========================================= ===========
into ``write_data``              +0.158 ns  +0.112 ns    ``u_merge/readback`` to                   402 um
                                                         ``u_merge/write_data[26]``
link counts to ``write_data``    +0.297 ns  +0.152 ns    ``u_merge/g_link[1].u_link/count[1]`` to  842 um
                                                         ``write_data[26]``
``rpt_ready`` to the stream      +0.093 ns  -0.793 ns    ``rpt_ready`` to ``u_stream/spare1[4]``   964 um
``rpt_ready`` to the stream's    +0.734 ns  -1.056 ns    ``rpt_ready`` to                          813 um
clock gates                                              ``u_stream/u_spare1_gate``
port register to link buffer     +4.335 ns  +3.923 ns    ``u_port3/link_valid`` to                 1,737 um
                                                         ``u_merge/g_link[3].u_link/ready``
================================ ========== ============ ========================================= ===========

The merge's paths meet both margins with the link buffers beside the
merge, and the long wires from the port registers run flop to flop with
nearly 4 ns to spare. ``rpt_ready`` to the stream's registers lies
0.057 ns below the placement margin. It is timed against the flow's
budget, 0.25 ns tighter than the sign-off's, so it holds +0.343 ns on the
sign-off's budget. Its path from the port to ``u_stream/spare1[4]`` spans
1,141 um of pins. After the tree, the stream's paths lose by the clock
arrivals below.

Clock tree
----------

``make clock`` took 29 minutes, most of it in the tap balancing's
incremental routes::

    core_clk: top registers at 3.418 ns, partitions' registers at 3.386 ns (pins 1.716, insertion 1.670), 3 delay buffers
    ring_clk: top registers at 3.802 ns, partitions' registers at 3.799 ns (pins 2.655, insertion 1.144), 38 delay buffers
    u_merge/u_buffer0/u_macro: clock at 2.789 ns, top registers at 3.442 ns, target lead 0.65 ns, 10 delay buffers
    u_merge/u_buffer1/u_macro: clock at 2.786 ns, top registers at 3.407 ns, target lead 0.65 ns, 10 delay buffers
    clock_tree: setup wns -2.225 ns, tns -505.518 ns, worst hold slack 0.099 ns (slow and fast corners)
    clock_tree: 12476 cells, 310834 um2 of cells, 6573281 um2 of macros, utilization 87.6%

``clk_core`` reaches the partitions' pins 1.716 ns after the port at the
slow corner on the balancing route's estimate, and 1.524 to 1.529 ns on the
placement estimate, 0.697 ns at the fast corner (``clock_latency.txt``).
The four-channel constraints that ``constraints/mer8_part.*.sdc`` source
give the partition 1.2 ns of source latency. The report buffers lead the
top's registers by 0.62 to 0.65 ns on the balancing route's estimate,
after 10 delay buffers each against the four-channel top's 7, and by 0.45
and 0.44 ns on the placement estimate.

Clock arrivals at the slow corner on the placement estimate, mean of the
top's core registers 3.078 ns:

=================================== ======= ================ =========
pins                                count   arrival (ns)     median
=================================== ======= ================ =========
link counts                         12      3.280 to 3.315   3.295
``write_data``                      64      3.192 to 3.204   3.195
report stream's clock gates         6       2.216 to 2.443   2.216
report stream's ``spare1``          65      2.958 to 2.968   2.963
port registers' ``link_data``       248     3.258 to 3.448   3.337
sequencer                           408     2.126 to 3.404   2.988
spare registers                     40      3.264 to 3.465   3.387
ring master                         33      6.606 to 6.616   6.613
top node, both clocks               192     1.235 to 6.616   2.034
=================================== ======= ================ =========

The report stream's gates sit at the roots of their gated branches, 0.86 ns
before the top's mean. Hold repair put a delay cell of about 0.72 ns on
``rpt_ready`` ahead of all its loads, for the stream's output registers,
which are clocked about 0.10 ns after the mean at the fast corner. The
ring master is clocked at 6.61 ns against the top's ring mean of 3.80 ns:
the top node's ring registers lie across the whole strip, from 1.24 ns,
and the 38 delay buffers at the ring tap delay the ring master with them.

Global route
------------

``make globalroute`` took 10 minutes. The stage's route ended without
overflow, Metal3 at 36% and Metal5 at 17%, and the incremental routes after
repair wrote no congestion report::

    Total          1384273        272115           19.66%             0 /  0 /  0
    global_route: setup wns -1.933 ns, tns -496.726 ns, worst hold slack 0.100 ns (slow and fast corners)
    global_route: 13190 cells, 324863 um2 of cells, 6573281 um2 of macros, utilization 87.8%

A fresh global route of the saved database, in a session of its own, gives
405 failing endpoints at the slow corner and a WNS of -1.629 ns. Of them,
235 are ``scan_en`` paths, to the partitions' ``scan_en`` pins and to the
scan enables of the ring domain's registers. The flow leaves ``scan_en``
free with a budget of a fifth of the core period, so that shift paths are
buffered, and its tree runs about 3.9 ns over 4.6 mm. Both sign-off modes
hold ``scan_en`` constant. The other 170 end in the report stream behind
``rpt_ready``. The electrical report holds five violations, among them
``clone_1_clkbuf_ring_top_tap``, a copy of the ring tap that timing repair
made, with a fanout of 21 against 8, and a slew of 2.60 ns on the
``scan_mode`` tree. The test-control trees end at a worst slew of 1.000 ns
against their target of 0.6 ns (``clock_tree_test_controls.txt``).

=================================== ===================== ===================== =====================
figure                              run 1, grid 16 by 2,  run 2, grid 12 by 2,  run 4, grid 12 by 2,
                                    provisional views     provisional views     final views
=================================== ===================== ===================== =====================
spare clusters                      28                    20                    20
setup WNS / TNS, placement (ns)     -0.560 / -0.875       -0.560 / -0.968       0.000 / 0.000
setup WNS / TNS, clock tree (ns)    -2.573 / -499.148     -3.020 / -537.523     -2.225 / -505.518
hold, clock tree (ns)               +0.100                +0.099                +0.099
overflow, global route              0                     0                     0
setup WNS / TNS, global route (ns)  -2.605 / -895.376     -2.545 / -640.791     -1.933 / -496.726
hold, global route (ns)             +0.075                +0.101                +0.100
cells, global route                 13,412 (326,971 um2)  13,081 (322,530 um2)  13,190 (324,863 um2)
=================================== ===================== ===================== =====================

Run 3 rebuilt stages 2 to 6 of run 2 after comment edits, and
``6_global_place.odb`` came out byte for byte, so the later stages stood.
The figures come from ``build/mer8_top/reports/*_timing.txt``,
``clock_latency.txt`` and the stage logs. The DV-1 and clock-arrival
figures come from report sessions on the saved databases, and the crossing
counts from a count of placed nets across each buffer's inner end.

Run 2 routed to GDS
-------------------

Run 2's global route, on the provisional partition views, was taken on to
GDS in a folder of its own while run 4 ran, so that the derivative's top
has a routed database and a sign-off in its first pass. The stage scripts
ran as make runs them, with four threads, from ``10_detail_route`` to the
final database, its extraction and its GDS, streamed with r23's partition
layout. The top's files of that folder equal those of this commit. The
partition views there are r23's final ones, with the same outline and pins
as the provisional views that placed and routed it.

Detailed routing ended with no violation after its iterations, and the
extracted repair round could not lift setup::

    detail_route: setup wns -2.545 ns, tns -640.880 ns, worst hold slack 0.101 ns (slow and fast corners)
    extracted before repair: setup -2.260300899313982
    extracted before repair: hold -0.02387823339975058

Those are the flow's figures, which keep ``scan_en`` free. The sign-off
times both modes with ``scan_en`` held, and there one endpoint of 5,674
misses setup::

    fail setup/func/slow_1p08V_125C: -0.059441 ns (at least 0), rpt_ready to u_stream/u_spare1_gate/u_cell/GATE
    fail fanout/func/slow_1p08V_125C: 1 pins over; worst clone_1_clkbuf_ring_top_tap/X 21 (at most 8)
    fail slew/func/slow_1p08V_125C: 2 pins over; worst clone_1_clkbuf_ring_top_tap/A 1.74 ns (at most 1), u_ring_reset_sync/scan_mode_tree_0_13841/A 1.502 ns (at most 1)
    error inside/mer8_part: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first

The ring clock also misses its port skew, since the ring master is clocked
behind the ring tap's delay buffers::

    fail port_skew/func/slow_1p08V_125C/ring_clk: 3.0699 ns (at most 1.2), u_ring_master/frame_data[2]$_DFFE_PN0P_/CLK at 6.977, mean 3.907; 35 of 35 port registers over

The run, ``signoff run signoff/mer8_top.toml -j 3``, was still in its DRC,
gate-level and mutant checks when the session stopped, so it gave no
verdict. Every check that ended passed but slack, electrical, clocks,
LVS and DRC, which stand in ``signoff/pending``. DRC found Metal1 pin
shapes off the kit's 5 nm drawing grid, so some cell of the top stands off
that grid::

    fail rule/metal1_pin_Offgrid: 6144 of '3.1 metal1_pin_Offgrid: metal1_pin layer is Offgrid (All features are on a drawing grid of 5 nm)' at (4831.96, 1275.62) in mer8_top

.. image:: r24-mer8_top-routed.png
   :width: 620

The one setup miss is the report stream's clock gate behind ``rpt_ready``,
whose gates are clocked 0.86 ns before the top's mean. The electrical
misses are the copy of the ring tap that timing repair made and the
``scan_mode`` tree near the ring reset synchronizer. LVS of the top stops
on the partition, whose own sign-off had not passed when it ran.

What failed or went unchecked
-----------------------------

* Run 4's timing is not nearly met at global route, so it was not routed.
  Run 2 was routed and signed off in a folder of its own; no flat timing
  ran on the derivative's top.
* The report stream's gates and output registers are clocked apart by
  more than ``rpt_ready``'s budget allows, and the ring tree spreads over
  5.4 ns. Both need a change of the top's clock tree, which this run did
  not try.
* The partitions' source latency of 1.2 ns in the four-channel constraints
  is short of the 1.5 to 1.7 ns that this tree gives at the slow corner.
  It is to be set again on the routed tree.
* The flow's own budget on ``scan_en`` cannot be met across this die. Its
  paths do not count at sign-off, but they hold most of the flow's failing
  endpoints.
* The region sizing rests on the global placer's count of fixed area as
  seen in these runs.
* The stand-in views of the scratch runs were hand-made from the
  partition's ports and the plan's outline, and served only to try the
  scripts.
