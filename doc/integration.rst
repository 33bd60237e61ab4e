Coupar-MER integration notes
============================

Coupar-MER is built in two hardened levels on IHP SG13G2. The partition
``mer_part`` is placed four times in ``mer_top`` as ``u_part0`` to
``u_part3``, and the top reads it as a hard macro through an abstract and a
timing model written from the partition's own placed database. These notes
give what each level promises the other: outlines, pins, supply pins, port
budgets, clock latency and views, and the flow that produces them.

Flow
----

The flow is a Tcl library in ``flow/lib`` with four files for each level in
``flow/mer_part`` and ``flow/mer_top`` (settings, floorplan, clock tree and
ECO). ``make`` runs it one stage at a time and keeps one database a stage in
``build/BLOCK``. A stage is run again when the content of one of its inputs
changes, whatever the files' dates, because each stage depends on a list of
its inputs' checksums that is rewritten only when it differs. ``THREADS``
(4 by default) sets the thread count of every OpenROAD session.

=================== ============================ =========================================
target              database or file             work
=================== ============================ =========================================
``synth``           ``synth.v``                  Yosys, module boundaries kept
``scan``            ``2_scan_replace.odb``       synthesis buffers removed, every flop
                                                 swapped for its scan twin
``floorplan``       ``3_floorplan.odb``          outline from the netlist's area, tracks
``macros``          ``4_macros_pins.odb``        memories or partitions, pins, hold
                                                 keep-outs
``grid``            ``5_power_grid.odb``         power grid and supply checks
``global``          ``6_global_place.odb``       global placement, scan chains stitched
                                                 by location
``place``           ``7_detail_place.odb``       port buffers, electrical and setup
                                                 repair, detailed placement, reports and
                                                 a picture
``clock``           ``8_clock_tree.odb``         clock tree and hold repair
``views``           ``views/``                   abstract and timing models of a partition
``check``           reports                      floorplan and scan targets
``ci-flow``                                      ``mer_part`` through placement, ``check``
                                                 and ``check-bad``
``tech``            ``flow/tech/sg13g2.tcl``     technology set-up from the kit
=================== ============================ =========================================

The flow stops on an endpoint that ``check_setup`` finds unconstrained or
without a port delay, on an SDC object query that matches nothing, on a
memory placed outside the core, off the manufacturing grid, overlapping
another or not fixed, and on a supply pin left off its net or a supply net
that fails ``check_power_grid``. ``make check`` holds the placed database and
the flow's settings to the floorplan and scan targets, and ``make check-bad``
runs the same check on a copy broken by ``tests/cases/broken_floorplan.tcl``
and passes only when the check fails on each planted fault.

Technology set-up
-----------------

``flow/tech/sg13g2.tcl`` is written by ``flow/tech/generate.tcl`` from the
installed kit and only narrows what the kit gives. The cells that the kit's
own flow excludes, its tri-state, antenna, fill and decap cells and every
I/O pad cell are not used by synthesis or repair. The delay cells
``sg13g2_dlygate4sd1_1`` to ``sd3_1`` are kept for hold repair. Clock trees
use the kit's buffers (``sg13g2_buf_16`` at the root, ``buf_8``, ``buf_4``,
``buf_2``) and inverters of the same strengths. Fill is plain fill only.
Tracks are 0.48 um in x and 0.42 um in y on Metal1 to Metal5, on the cells'
grid. Layer and via resistance and capacitance for placement and global
routing are the kit's own fitted values; they are still to be correlated
against OpenRCX extraction on the routed partition. The kit's Metal1
capacitance is a placeholder (1e-10) and is the first value to check there.

Synthesis maps the baseline loop and edge units (``mer_baseline``,
``mer_undershoot``, ``mer_edge``, ``mer_divider``) with a delay-driven ABC
script and the rest with ABC's own script, which gives far fewer cells here.
Adders are mapped as Kogge-Stone prefix trees, and the helper adders and
shifters are merged into the unit that uses them before mapping.

Partition floorplan
-------------------

The core holds the scan netlist's cells and the memories at the starting
utilization of 56%. Its width is chosen so that four partitions, three
channels of 29.76 um and the top's strip form a die three times as wide as
high, but never less than twice the waveform memory's width plus 80 um, so
that ``clk_core`` at the centre of the north edge stays clear of the memory.
The outline is rounded up to the site and row grid, with a margin of
7.68 um (x) and 7.56 um (y) between core and die.

With ``CHANNELS`` = 1 the waveform memory sits flush with the north-west
corner of the core and the walk memory below it against the west edge, both
unmirrored with their pins facing south, 42 um or more apart. A second
channel takes the north-east corner, mirrored.

=========================================== ========== ==========================================
pins                                        edge       position
=========================================== ========== ==========================================
``adc_data``                                south      middle 60% of the channel's share
``clk_core``                                north      centre
``shot_*``, ``rpt_*``                       north      either side of ``clk_core``, clear of the
                                                       memory
``rst_core_n``, ``rst_ring_n``,             west       below the walk memory
``clk_ring``, ``scan_*``, ``ring_in_*``
``ring_out_*``                              east       same height range
``VDD``, ``VSS``                            TopMetal1  vertical straps, 2.2 um wide, 75.6 um pitch
=========================================== ========== ==========================================

Signal pins are on Metal4 (north and south) and Metal3 (east and west) on
the track grid. Signals route on Metal2 to Metal5 with Metal1 for cell pins
and rails. The grid is Metal1 rails under the TopMetal1 straps, and Metal5
straps at a 20 um pitch over every memory, across its Metal4 supply pins.
Metal5 is parallel to the rails, so it is not used over the cells.

Rows are kept free for hold delay cells until hold repair: a band along the
south edge under the converter pins, sized for two delay cells per
``adc_data`` input, and a band under each memory's pin edge sized for two
delay cells per driven memory input (one row for the waveform memory, two
for the walk memory in the first run).

Top floorplan
-------------

The partitions stand in a row 15.12 um above the south edge of the core,
separated by 29.76 um channels, with the top's port buffers in the rows
below them. The top's strip above them holds the top's own cells and the two
report buffers at 56%, and the die is widened or heightened until it is three
times as wide as high. Each ``adc_data`` bit is placed straight under the
partition pin it feeds. ``clk_core`` and ``rst_core_n`` enter in the middle
channel, ``rpt_*`` leave on the north edge between the report buffers
(west one unmirrored, east one mirrored, both flush with the north edge),
``tx_*`` on the east edge beside the strip, and the ring, test, ring clock and
ring reset on the west edge. Signals route on Metal2 to TopMetal1. The grid
is Metal1 rails, TopMetal1 straps and TopMetal2 straps and pins, Metal5
straps over the report buffers, and vias alone from TopMetal2 to each
partition's TopMetal1 straps.

Because the partition's width is set by its memory, four partitions make the
die wider than their area alone would, and the top's strip is taller than the
top's cells need (about 350 um against 180 um in the first run).

Constraints
-----------

``constraints/BLOCK.func.sdc`` and ``constraints/BLOCK.shift.sdc`` hold the
two modes. The flow reads the functional file without ``SIGNOFF_MODE`` and
then leaves ``scan_en`` free with a port delay, so that shift paths are
buffered and repaired with the functional ones. Clocks are ``core_clk`` on
``clk_core`` (7.5 ns, 40 ns in shift) and ``ring_clk`` on ``clk_ring``
(40 ns), with 0.2 ns setup and 0.05 ns hold uncertainty and 5% early and
late derates on cells and nets. Every port is driven by ``sg13g2_buf_4``
(timing views are written without drivers) and outputs carry 10 fF. The
fanout limit is 8 and the transition limit 1.0 ns on data and 0.4 ns on
clocks.

Crossings between the clocks are bounded by one core period with
``set_max_delay -ignore_clock_latency`` and have no hold check. Resets are
launched by their own clock at 0 ns and bounded by one period of it, with
no hold check. At the top the partitions' reset pins are bounded the same
way, because the partition model has no check on them.

Partition port budgets
----------------------

All ports of a partition are registered inside it, so a path between the top
and a partition runs from a register in one to a register in the other,
across a buffered route of 0.6 ns to 1.7 ns at the slow corner (up to
3.7 mm). The partition's budgets count from the mean clock arrival at its
registers, as the top's do, and follow from the top's registers and that
route. The figures use ``sg13g2_sdfrbpq_1``: clock to output about 0.43 ns
at the slow corner with the 5% derate and 0.15 ns at the fast corner, setup
about 0.2 ns at the slow corner and a hold time below zero at the fast
corner. The route takes about 0.25 ns at the fast corner where it takes
0.6 ns at the slow one.

==================== ===== ========= ========= ==================================================
ports                dir   max (ns)  min (ns)  derivation
==================== ===== ========= ========= ==================================================
``adc_data``         in    2.9       0.0       the top's 2.7 ns and 0 ns, plus up to 0.2 ns for
                                               the top's input buffer and its short wire
``shot_*``,          in    2.2       0.4       clock to output 0.43 + route 1.7, rounded up;
``rpt_ready``                                  0.15 + 0.25 at the fast corner
``rpt_valid``,       out   1.9       0.2       route 1.7 + setup 0.2 of the top's register;
``rpt_data``                                   route 0.25 at the fast corner, less 0.05 of hold
``ring_in_*``        in    2.2       0.4       as ``shot_*``, from the neighbouring node
``ring_out_*``       out   1.9       0.2       as ``rpt_data``, to the neighbouring node
``scan_in``          in    0.2 T+1.7 0.25      the top's scan budget of a fifth of the chain
                                               clock's period T, plus the route across the die
``scan_out``         out   0.2 T+1.7 0.0       the same, toward the top's port
==================== ===== ========= ========= ==================================================

Chains 0 to 6 of a partition shift in ``core_clk`` and chain 7 in
``ring_clk``, so T is 7.5 ns or 40 ns in the functional file and 40 ns in
shift. Sign-off holds a partition to these budgets through
``[[timing.port]]`` entries with the same figures in its configuration.

Clock latency
-------------

The partition's constraints carry the top's latency from ``clk_core`` to the
partition's clock pin as a source latency of 1.2 ns. This is a first
estimate, not a measurement: ``clk_core`` enters at the south centre of a
die about 1.29 mm high, runs about 1.0 mm north to the strip, and the
H-tree reaches the farthest partition's clock pin after about 1.7 mm more,
2.7 mm of buffered route at about 0.46 ns per mm (1.7 ns over 3.7 mm). It is
to be replaced by the latency of the top's built tree.

Partition views
---------------

``make views BLOCK=mer_part`` writes ``build/mer_part/views/mer_part.lef``
(``write_abstract_lef`` with occupied layers bloated) and one Liberty model
for each of the typical, slow and fast corners, each in an OpenROAD session
of its own with only that corner loaded, from the functional SDC without
driving cells (``SDC_FOR_VIEWS``). They are written from the placed
database with ideal clocks and placement parasitics, so every figure of the
top that rests on them is an estimate until they are written again from the
routed partition.

First placement runs
--------------------

The figures below come from the first placement run of each level with
``CHANNELS`` = 1, at the slow corner with scan flops, clock gates, 5% derates
and 0.2 ns setup uncertainty, before the clock tree and with placement
parasitics. The top's figures rest on the partition views and are estimates,
and come from a run in which the unconstrained endpoints named below were
reported instead of stopping the flow.

=============================== ================= =====================
figure                          ``mer_part``      ``mer_top``
=============================== ================= =====================
synthesized cells               19,738            5,791
placed cells                    21,390            7,770
die (um)                        929.28 x 892.08   3,852.48 x 1,285.20
starting utilization            55.8%             56% of the strip
placed utilization              58.3%             76.4% of the core
scan chains (flops)             7 x 451 to 452,   780, 781, 781, 226
                                266
WNS / TNS (ns)                  -0.143 / -0.737   -0.037 / -0.294
=============================== ================= =====================

Open items
----------

The top's global placement stops on twelve unconstrained endpoints,
``u_portP/link_data[61:59]``, whose partition outputs ``rpt_data[61:59]``
are constant inside the partition and so have no arc in its timing model.
The clock-tree stage has been run once on the partition to prove its
script, and its results are not yet judged. Routing, extraction and the RC
correlation have not been run, and the source latency above is unmeasured.
