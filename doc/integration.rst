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
ECO), and the top's edits of its routed database in a fifth. ``make`` runs it one stage at a time and keeps one database a stage in
``build/BLOCK``. A stage is run again when the content of one of its inputs
changes, whatever the files' dates, because each stage depends on a list of
its inputs' checksums that is rewritten only when it differs. ``THREADS``
(8 by default) sets the thread count of every OpenROAD session. The thread
count is not among a stage's inputs, and every signed-off database was built
with 8 threads.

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
``clock``           ``8_clock_tree.odb``         clock tree, electrical repair, setup and hold
                                                 repair
``globalroute``     ``9_global_route.odb``       global routing, repair on routed parasitics,
                                                 antenna diodes
``route``           ``10_detail_route.odb``      detailed routing, antenna repair rounds
``repair``          ``11_extracted_repair.odb``  electrical, setup and hold repair on the
                                                 extracted parasitics of the routed database
``fill``            ``12_fill.odb``              fill cells
``eco``             ``13_routed_eco.odb``        the level's scripted edits and antenna
                                                 diodes within a margin, on the routed
                                                 database (``mer_top`` only)
by ``final``        ``13_functional_eco.odb``    release 1.1's report limit on release
                                                 1.0's final database (``mer_part`` in
                                                 ``build/mer_part_11``)
by ``final``        ``14_scan_eco.odb``          release 1.1's new registers linked into
                                                 the chains (``mer_part``)
by ``final``        ``15_spares.odb``,           spare clusters on the routed database
                    ``14_spares.odb``            (``mer_part``, ``mer_top``)
``extract``         ``final.spef``               OpenRCX extraction of a routed stage
``final``           ``final.odb``, ``final.gds`` final database, DEF, netlists and the GDS
                                                 streamed by KLayout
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
grid.

The wire estimate of placement and global routing takes its resistance and
capacitance per um of each layer, and the resistance of each via, from
``flow/tech/sg13g2_correlated.tcl``. ``make rc-correlate-write`` writes
that file from a routed database and its OpenRCX extraction, once for each
level, since the same layer does not extract alike at both levels: on the
top, Metal4 and Metal5 carry 16% and 55% more capacitance per um than in
the partition (run r11). No value of the set-up lies below the kit's floor
for it: the OpenRCX rules' resistance of a minimum-width wire, the
technology LEF's capacitance at minimum width and its via resistance
(``flow/tech/reference.tcl``, described in the flow notes). TopMetal1 takes
the top's extracted values and TopMetal2, which carries no signal, its
floors. Metal1, on which no signal is routed, takes the LEF's capacitance
in place of the kit's placeholder of 1e-10 pF per um. Each
corner takes the nominal capacitance times 1.12 at the slow corner and
0.88 at the fast corner, as the sign-off extraction does.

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
high, but never less than the widths of the memories along the north edge
plus 80 um, so that the gap between them holds ``clk_core`` and the other
north pins.
The outline is rounded up to the site and row grid, with a margin of
7.68 um (x) and 7.56 um (y) between core and die.

With ``CHANNELS`` = 1 the waveform memory sits flush with the north-west
corner of the core, unmirrored, and the walk memory flush with the
north-east corner, mirrored, both with their pins facing south. The
waveform memory is the wider, so the middle of the gap, where ``clk_core``
enters, lies east of the edge's centre. With two channels each channel
takes one side, its waveform memory in the north corner and its walk memory
below it, at least 40 um apart, and the east side is mirrored.

=========================================== ========== ==========================================
pins                                        edge       position
=========================================== ========== ==========================================
``adc_data``                                south      middle 60% of the channel's share
``clk_core``                                north      middle of the gap between the memories
``shot_*``, ``rpt_*``                       north      either side of ``clk_core``, 10 um clear
                                                       of the memories
``rst_core_n``, ``rst_ring_n``,             west       below the waveform memory
``clk_ring``, ``scan_*``, ``ring_in_*``
``ring_out_*``                              east       below the walk memory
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
report buffers at 52%, and the die is widened or heightened until it is three
times as wide as high. At 56% the strip was 192.78 um high, and the 89 um
under the first report buffer could not carry the nets that cross its
inner end (397 on the placement of run r14), so the global router sent some
of them round the second partition by the die's south edge. At 52% the
strip is 204.12 um high and the die 3,627.84 x 1,209.60 um. The row under
each report buffer is left out, since its cells' N-wells would face the
memory's own N-well closer than NW.b1 allows. Each ``adc_data`` bit is placed straight under the
partition pin it feeds. ``clk_core`` and ``rst_core_n`` enter in the middle
channel, ``rpt_*`` leave on the north edge between the report buffers
(west one unmirrored, east one mirrored, both flush with the north edge),
``tx_*`` on the east edge beside the strip, and the ring, test, ring clock and
ring reset on the west edge. On the west edge, only the first partition's
scan ports (bits 0 to 7) lie beside that partition. The other scan ports,
``scan_en`` and ``scan_mode`` enter beside the strip with the ring, because
the 15 um between the die's west edge and the first partition cannot carry
them together with that partition's ring links. Signals route on Metal2 to
TopMetal1. The grid
is Metal1 rails, TopMetal1 straps and TopMetal2 straps and pins, Metal5
straps over the report buffers, and vias alone from TopMetal2 to each
partition's TopMetal1 straps.

In the first run the partition's width was set by its memory, so four
partitions made the die wider than their area alone would, and the top's
strip was taller than the top's cells need (about 350 um against 180 um).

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
partition's clock pin as a source latency of 1.2 ns, at both corners. The
value was estimated before the top's tree was built. The tree of run r16,
timed flat with the final netlists and extraction of both levels, reaches
the partitions as the table below gives it. Arrivals are the mean of early
and late, counted from the ``clk_core`` port. The partition's own timing
reads its final database with its extraction and the functional
constraints.

=============================================== ============= =============
arrival (ns)                                    slow corner   fast corner
=============================================== ============= =============
output of the top's leaf buffer at each pin     1.386 - 1.399 0.591 - 0.601
input of each copy's first clock buffer         1.400 - 1.417 0.603 - 0.616
each copy's registers, mean, flat               2.813 - 2.827 1.204 - 1.214
the registers' mean in the partition's own      2.774         1.856
timing, with 1.2 ns
=============================================== ============= =============

The pins therefore lie about 0.2 ns later than the estimate at the slow
corner and about 0.6 ns earlier at the fast corner. At the slow corner the
registers stand only 0.039 to 0.053 ns later than in the partition's own
timing, because there the constraints' ``sg13g2_buf_4`` drives
``clk_core`` and adds 0.121 ns at the port.

The difference binds no path, and the constraints keep 1.2 ns. Every port
budget of the partition counts from the mean arrival at its own registers,
which holds the source latency, so the latency cancels from the budgets.
The timing views leave it out too, since ``write_timing_model`` sets clock
insertion aside. In ``mer8_part``'s slow view of run r38 the late
clock-to-output of ``rpt_data[57]`` at its modelled load (2.249 ns) is its
late arrival less 1.2 ns.
Flat timing with the built tree gives the paths across the partitions'
pins the worst slacks below, over the four copies, setup at the slow corner
and hold at the fast corner. In the shift mode the same paths keep at least
29.030 ns of setup (``scan_in``) and 0.092 ns of hold (``rpt_ready``).

====================================== ========== ========= =================================================
pins of the partition, functional mode setup (ns) hold (ns) worst hold path
====================================== ========== ========= =================================================
``adc_data``                           2.174      0.210     ``adc_data[50]`` to ``u_part2``
``shot_*``                             5.195      0.096     ``u_port0/shot_code[7]`` to ``u_part0``
``rpt_ready``                          5.041      0.092     ``u_merge/g_link[0].u_link/ready`` to ``u_part0``
``rpt_valid``, ``rpt_data``            5.676      0.159     ``u_part2`` to ``u_port2/link_data[62]``
``ring_in_*``                          37.083     0.136     ``u_top_node/ring_out_addr[5]`` to ``u_part0``
``ring_out_*``                         35.760     0.298     ``u_part1`` to ``u_part2``
``scan_in``                            3.030      0.153     ``scan_in[10]`` to ``u_part1``
``scan_out``                           3.130      0.233     ``u_part0`` to ``scan_out[0]``
====================================== ========== ========= =================================================

Partition clock tree and routing
--------------------------------

Repair loads the slow and the fast corner's Liberty from placement on, with
the memories' views at both, so that slew, load, setup and hold are repaired
at both corners. Placement first gives every constant input a tie cell of
its own, since synthesis maps all constants of a module to one tie cell.

After electrical repair, placement sizes the buffers of ``scan_en``'s tree
by the wire that each drives, measured as the half-perimeter of its net. A
buffer that drives 150 um or more takes ``sg13g2_buf_8``, and one that
drives 400 um or more takes ``sg13g2_buf_16``. Repair alone left buffers of
drive one to four on nets of up to 870 um by the west edge, where the
global-route estimate of the wire runs 10 to 26% above extraction. Behind
those buffers the crossings from ``scan_en`` to the scan enables of the ring
domain's reset synchronizers read 5.5% long against extraction, outside the
path-delay target. The derivative's partition reads the same setting.

The clock tree uses the kit's clock buffers with leaves of at most eight
sinks, for the fanout limit of 8, and a buffer every 100 um on the trunks.
The tree builder hangs a register that lies far from every other sink of
its clock on the nearest leaf, however far that is. The four stages of the
ring domain's reset synchronizers (``u_ring_reset_sync`` and
``u_ring_node/u_core_reset_copy``) sit by the reset ports, 900 to 1,020 um
from their leaves, and one of their clock pins exceeded the clock slew
limit at the typical corner in runs r31 and r32. Each register more than
600 um from its leaf buffer therefore gets ``sg13g2_buf_4`` repeaters at
even steps on the line between them, one for each of these four. The
top's farthest register lies 562 um from its leaf and gets none.
After the tree the constraints are read again with ``::clock_tree_built``
set, so that the port budgets count from the built tree's mean arrival, and
the rows kept for hold delay cells are released. Hold is repaired after the
tree and again at global route with the level's ``stage_hold_margin``,
0.05 ns in the partition and 0.10 ns at the top. The top's margin is the
larger because flat timing read the sequencer's paths into the partitions
50 ps worse than the partition's timing views did (run r10).

Each stage's setup repair aims for a margin of its own, set in the level's
settings as ``stage_setup_margins``: 0.15 ns at placement, 0.10 ns after the
clock tree and 0.05 ns at global route. Placement and the tree estimate
every wire without the detours and coupling of the routes, which the later
stages add. An endpoint that meets its stage's margin must keep a positive
slack once extracted, and ``make stage-margins`` holds the routed partition
to that.

Global routing keeps 65% of Metal2, 50% of Metal3 and 15% of Metal4 and
Metal5 free for the detailed router. At global route, slew and load are
repaired with a margin of 40%, which leaves room for antenna diodes and for
the difference between the routed estimate and extraction, and then setup
and hold. Antenna violations are repaired with ``sg13g2_antennanp`` diodes
at global route and, after detailed routing, in up to five rounds of repair
and a new detailed route. Fill is ``sg13g2_fill_1`` and ``sg13g2_fill_2``
only. The rows end 2 um short of each memory, so the Metal1 rails stop
before the memories' own Metal1.

The routed database is extracted by OpenRCX with the kit's pattern rules in
a session of its own, since ``extract_parasitics`` drops the router's
patches from the database that it runs in. The ``repair`` stage reads that
extraction at both corners and, where a slew, load or fanout limit is
broken or setup or hold slack is negative, runs one round of repair as an
ECO: cells that the round leaves alone are locked, only new and resized
cells are legalized, and only the nets whose pins changed are routed again,
the clock nets never. The round buffers with ``sg13g2_buf_4`` and stronger
only, because the nets that it creates have no route while it sizes their
drivers. A clean extraction leaves the database as it is.
Partition views are written from the final database with its extraction.

``make final`` writes ``final.odb``, ``final.def``, the netlist ``final.v``
(and ``final_pg.v`` with supply pins) without the fill cells, and
``final.gds``. The GDS is streamed by ``flow/lib/stream.py`` in KLayout's
Python module from the final DEF, with the kit's layer map
(``sg13g2.map``), and the kit's cell and memory layouts put in place of the
LEF abstracts. The stream stops on a placed cell without a layout.

Partition views
---------------

``make views BLOCK=mer_part`` writes ``build/mer_part/views/mer_part.lef``
(``write_abstract_lef`` with occupied layers bloated) and one Liberty model
for each of the typical, slow and fast corners, each in an OpenROAD session
of its own with only that corner loaded, from the functional SDC without
driving cells (``SDC_FOR_VIEWS``). They are written from the final
database with the built clock tree and its OpenRCX extraction, the nominal
one for the typical view and the scaled slow and fast ones for theirs. ``VIEW_STAGE=7_detail_place`` writes them from the placement
instead, with ideal clocks and placement parasitics, so that the top can
start before the partition is routed.

``make handoff`` writes the views handed to chip integration, for both
levels, under ``build/handoff``, in the same way from the final database,
with the sign-off run's extraction. OpenSTA's ``write_timing_model`` sets
the SDC's derates aside while it times the block, so every arc of its model
is written without derate. Where the model is used,
``set_timing_derate -cell_delay`` derates the model's delay arcs (clock to
output) as those of any cell, but not its setup and hold arcs, which are
timing checks and take only a ``-cell_check`` derate. The hand-off views
therefore take their setup and hold values from a second model, written
with every delay arc of the block annotated with its own delay times the
SDC's derate (0.95 on minimum and 1.05 on maximum delays,
``flow/lib/timing_model.tcl``), and keep every other arc of the first. On
run r11 the views without it read setup up to 162 ps (partition) and
273 ps (top) later and hold up to 114 ps and 179 ps earlier than the
extraction at the slow corner. With it, ``make handoff-check`` finds setup
and hold within 0.01 ps and clock to output within 1 ps, at every corner of
both levels.

At chip level, the setup and hold values of a view already hold the 5%
early and late derate of the block's own cells and nets, so the block's
instance takes no ``-cell_check`` derate. Its clock-to-output arcs and its
clock tree paths carry no derate: the chip derates them by the block's
cell-delay derate, 0.95 early and 1.05 late, which the chip's own
``set_timing_derate -cell_delay`` does where it is the same 5%. A chip that
derates otherwise sets these values on the block's instance
(``set_timing_derate -early -cell_delay 0.95`` and
``set_timing_derate -late -cell_delay 1.05``), since the clock-to-output
values reproduce sign-off only with them. The chip's wires to the block's
pins take the chip's net derate as any other net.

``write_timing_model`` gives each output one clock-to-output delay, that
of its latest path, which the top would scale by the early derate for hold
too. Each such group of a view therefore has two groups beside it, one for
each output transition, whose tables are the latest path's less the
difference between the late and the early arrival at the output, measured
without derate in the same session. The early groups are split by
transition because OpenSTA keeps only one of two groups with the same arcs.
With both in place it reads the earlier of the parallel arcs for hold and
the later for setup. ``make handoff-check`` judges the early clock to
output at 20 ps, as it does setup and hold.

================================ ============= =============== =================
partition of run r37             slow corner   typical corner  fast corner
================================ ============= =============== =================
early groups, earlier by         25.5-58.0 ps  20.0-45.3 ps    17.3-35.8 ps
hand-off check, one group        184 of 678    165 of 678      138 of 678
arcs out of tolerance            (+55 ps)      (+43 ps)        (+34 ps)
hand-off check, early groups     0 of 678      0 of 678        0 of 678
arcs out of tolerance            (1 ps)        (1 ps)          (1 ps)
================================ ============= =============== =================

The worst difference is given in parentheses. A view is written with an
ideal clock at its clock port and the SDC's load on its outputs, while the
top's tree brings a slew of about 0.06 ns to the pin and the top's wires
load the outputs more. Each top was timed on its partition's views and
then flat with both levels' netlists and extractions, the derivative's top
of run r38 and the four-channel top of run r39, whose layout is r37's. The
table gives the largest difference of the hold slack through a partition
pin on the views less the flat slack, over the four copies, so a positive
figure means that the views read hold better than flat timing. Both modes
give the same figures on the derivative. Pins joined to the top's own ports
(``adc_data``, ``scan_in`` and ``scan_out``) are left out, since their port
delays count from a register of the top on the views and from a
partition's register in flat timing.

===================== =========== =========== =========== ===========
views                 ``mer8_top``            ``mer_top``
--------------------- ----------------------- -----------------------
pins                  slow corner fast corner slow corner fast corner
===================== =========== =========== =========== ===========
one group, inputs     +22 ps      +20 ps      +15 ps      +19 ps
one group, outputs    +45 ps      +33 ps      +40 ps      +28 ps
early groups, inputs  -3 ps       -3 ps       -7 ps       0 ps
early groups, outputs +10 ps      -4 ps       -10 ps      -2 ps
===================== =========== =========== =========== ===========

The remaining 10 ps of the derivative lie on six ``ring_out_data`` pins of
``u_part3``, whose paths end at the top's ring node with at least 0.98 ns
of hold. Their cause was not looked into. Setup on the derivative's views
reads up to 0.26 ns better than flat timing on the ring inputs and up to
30 ps better on the report outputs, where flat timing leaves more than
1.8 ns. That difference was measured but not examined.

The views of ``make views``, which the top's flow and sign-off read, are
written in the same way from run r13 on. Timed in the functional mode on the
partition's derated views, the top of run r11 B kept its setup slack of
+0.153 ns at the slow corner, and its worst hold slack at the fast corner
fell from +0.085 ns to +0.067 ns, at ``u_part0/ring_in_data[3]``.

Top clock tree and routing
--------------------------

Both clocks of the top have a trunk and an H-tree of the flow's own, built
from ``sg13g2_buf_16`` buffers at most 480 um apart before the tree builder
runs. ``clk_core`` has its first buffer beside its pin in the middle
channel, and its trunk runs north to the root 75.6 um above the partitions'
clock pins, midway between the second and third partition. The bar runs
from the root to a hub midway between each pair of partitions, and each hub
feeds a leaf buffer 18.9 um above each of its partitions' ``clk_core`` pins
by an arm of the same length, which runs along the bar and then straight to
the pin. Every pin is seven buffers from the port.
``clk_ring`` runs from its west pin down the strip beside ``u_part0`` and
east along the rows under the partitions to an H-tree of the same form,
whose leaves stand in the channels 8 um west of the partitions' ``clk_ring``
pins. Until run r13 the arms ran straight from the hub towards the pin, and
the ring's arms then cut across the partitions' lower corners. Clock nets
route on Metal3 to Metal5. Until run r13 they were held to Metal4 and
Metal5, so that the equal legs would take the same layers, but Metal5 was
then the only horizontal clock layer in the strip, and under the report
buffers' supply straps the router sent clock nets round detours of up to
3 mm.

The top's own sinks of each clock (registers, clock gates and the report
buffers) hang on a tap buffer, at the root for ``clk_core`` and after the
trunk's first buffer for ``clk_ring``, whose registers lie at the strip's
west end. The tree builder builds below each tap and behind each of the
top's clock gates, with leaves of at most eight sinks within 60 um and a
buffer every 150 um, and with the default width and spacing on every net.
The clock gates get a tree of their own, apart from the registers, with at
most eight gates to a leaf within 100 um. In run r13, without that
diameter, one leaf fed four gates 1,070 um apart. A buffer that the tree
builder leaves driving more than eight loads is split by position into
groups behind copies of itself. Each report buffer's clock pin has a buffer
of its own beside the pin, fed from the ``clk_core`` tap.

The taps are then balanced on a first global route of the whole design.
``sg13g2_buf_2`` buffers are added ahead of the tap, one at a time, until
the mean arrival at the top's registers is within half a buffer's delay of
the mean arrival at the partitions' registers at the slow corner. That
arrival is the mean arrival at the partitions' clock pins plus the
partition's own insertion delay, taken as the middle of the minimum and
maximum clock tree paths in its timing view (1.390 ns for ``clk_core`` and
1.152 ns for ``clk_ring`` at the slow corner, 0.624 ns and 0.551 ns at the
fast corner). Buffers make up the delay because the partition's insertion
is made of buffers too, so that both scale alike between corners. A tree
balanced on placement parasitics instead reached the partitions' pins
0.26 ns earlier once routed, because the estimate takes every clock wire at
the mean of Metal4 and Metal5, while the bars run on Metal5, whose
capacitance is half of Metal4's.

After the taps, ``sg13g2_buf_2`` buffers are added in the same way ahead of
each report buffer's own clock buffer, until the memory leads the mean of
the top's registers by 0.65 ns at the slow corner, the middle of the
designed skew's budget in the specification's clocking section. Hung on the
tap alone, the memories led the registers by 1.49 ns in run r14, since the
top's register tree reaches along the whole strip.

Before the repair of the clock-tree stage, an ``sg13g2_antennanp`` diode is
placed beside each input pin of a partition and beside each gate that a
partition's output drives, since the partition's abstract carries no
antenna values. ``scan_mode`` is held constant by case analysis, which
repair leaves alone, so its net is repaired once with the case analysis
lifted. Global routing keeps 55% of Metal2, 10% of Metal3, 5% of Metal5
and 15% of TopMetal1 free, and Metal4 whole. Under each report buffer only
the 89 um between the memory and the partitions carry the strip's
horizontal wires, and about 340 nets cross there at the buffer's inner end. At global route and in the repair
stage, the top also buffers every wire longer than 1,000 um
(``route_max_wire_length``). Without it, nets across the die took up to
seven antenna diodes after detailed routing, and the diodes, which count
as loads, broke the fanout limit of 8.

The figures below come from the flat clock report of run r15
(``make clock-report``), on the final netlists of both levels with their
extraction. Arrivals are the mean of early and late, counted from the clock
port.

=================================== ============= =============
arrival (ns)                        slow corner   fast corner
=================================== ============= =============
``clk_core`` at partitions' pins    1.385 - 1.399 0.591 - 0.601
``core_clk`` partitions' registers  2.813 - 2.827 1.204 - 1.214
``core_clk`` top registers, min     2.666         1.065
``core_clk`` top registers, mean    2.909         1.156
``core_clk`` top registers, max     3.324         1.312
``core_clk`` report buffers         2.173         0.911
``clk_ring`` at partitions' pins    1.750 - 1.820 0.731 - 0.762
``ring_clk`` partitions' registers  2.782 - 2.861 1.193 - 1.231
``ring_clk`` top registers, mean    3.005         1.208
=================================== ============= =============

The partitions' ``clk_core`` pins lie within 14 ps of each other and their
``clk_ring`` pins within 70 ps at the slow corner. The cause of the larger
spread on ``clk_ring`` was not examined. The top's ``core_clk`` registers
stand 0.09 ns after the partitions' registers at the slow corner and spread
over 0.658 ns. The report buffers lead the top's registers by 0.736 ns at
the slow corner.

Spread of the top's registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tap of the top's tree sets the mean arrival at the top's registers,
not their spread. Below the tap the registers hang on a register tree
(``clkbuf_regs_0_``, twelve buffers to a register) and the clock gates on a
tree of their own (five buffers to a gate), and the tree builder builds
behind each gate a subtree for its registers, whose depth follows their
number and the length of strip they cover. The 2,330 registers of
``core_clk`` spread from 2.665 to 3.324 ns at the slow corner (1.065 to
1.312 ns at the fast corner) in run r16's flat timing, and the table gives
the registers at each end.

=============================== ===== ============= ============= =================================
registers                       count slow (ns)     fast (ns)     clock path below the tap
=============================== ===== ============= ============= =================================
``u_sequencer/launch_code[11]`` 1     2.665         1.065         register tree, on a branch buffer
                                                                  one level above the leaves
``u_stream/capture1``, behind   64    2.751 - 2.781 1.094 - 1.117 gates' tree, gate, three buffers
``u_stream/u_capture1_gate``
``u_stream/capture0``, behind   64    2.776 - 2.804 1.103 - 1.122 gates' tree, gate, buffers
``u_stream/u_capture0_gate``
``u_merge/g_link[0]`` entries,  256   2.990 - 3.040 1.169 - 1.189 gates' tree, gate, buffers
behind four entry gates
``u_sequencer``, behind         198   3.019 - 3.051 1.193 - 1.206 gates' tree, gate, buffers
``u_pending_gate`` and
``u_shadow_gate``
``u_sequencer/u_handshake``     94    3.231 - 3.324 1.275 - 1.312 gates' tree, gate, five buffers
staging registers, behind
``u_staging_gate``
=============================== ===== ============= ============= =================================

The early end is one register, which the tree builder hung directly on a
branch buffer of the register tree beside three leaf buffers. It stands
0.086 ns before any other register. The registers behind the report
stream's two capture gates follow, the first gate's with a subtree of three
buffers.
The stream's output gate (2.823 to 2.847 ns) and the merge's write gate
(2.816 to 2.841 ns) lie near the partitions' registers (2.813 to 2.827 ns).
The late end is the sequencer's staging registers. Their gate stands about
800 um west of the tap, at the end of a slower leaf of the gates' tree
(2.533 ns at the gate's output against 2.270 ns at the capture gates), and
its 94 registers cover 990 um of the strip (x = 509 to 1,501 um), for
which the tree builder laid five buffers after the gate, 0.755 ns to the
leaf. The merge's entry gates of its first link and the sequencer's other
two gates also stand 0.1 to 0.2 ns after the mean, and their clock paths
were not read. The report stream's registers lie between 2.751 and
2.870 ns, and the merge's between 2.813 and 3.040 ns.

The flat setup margin of +0.021 ns at the merge's write registers does not
come from either end. Its worst path runs from a counter of the merge's
fourth link (register tree) to ``write_data[34]`` (behind the merge's write
gate), two registers that stand 0.067 ns apart at their mean arrival.

========================================================== =========
figure                                                     slow (ns)
========================================================== =========
launch ``u_merge/g_link[3].u_link/count[0]``, mean arrival 2.906
capture ``u_merge/write_data[34]``, mean arrival           2.839
launch clock, late, on the path                            3.077
capture clock, early, on the path                          2.664
common path credit, to ``clkbuf_core_top_tap``             0.133
data path from the launch clock                            6.619
setup slack                                                0.021
========================================================== =========

The two clock paths share only the trunk and the tap, so the 5% derates act
on 1.9 ns of the launch branch and 1.7 ns of the capture branch, and the
clock costs the path 0.280 ns in all
(0.413 ns between the late launch and the early capture, less 0.133 ns of
common path credit), 0.067 ns of it from the skew at the mean. The data
path itself takes 6.619 ns of the 7.5 ns period, through ten buffers on
three of its nets.

``make final BLOCK=mer_top`` streams the top's GDS with the partition's
abstract and its final GDS. ``flow/lib/hardened_layout.py`` first writes a
copy of the partition's GDS in which the cells that the kit's layouts also
hold are empty, because the stream merges cells of the same name and would
otherwise draw every standard cell that both levels use twice.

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

Routed partition
----------------

The figures below come from the partition of run r13 and its sign-off run
of the release. The flow's figures are at the slow corner for setup and at
both corners for hold, with placement or global-route parasitics. The
sign-off figures are extracted, with 5% derates, in both modes. The flow's
worst setup endpoint at detailed route is functional,
``u_channel0/u_edge/u_divider1/operand_numerator[12]``, on the global
routes with the plain layer values. Its ``SCE`` pins reached from
``scan_en`` follow at -0.093 ns. Section Functional slack by stage gives
each stage in both modes.

=============================== ===================== ==================
stage                           setup WNS / TNS (ns)  worst hold (ns)
=============================== ===================== ==================
detailed placement              -0.040 / -0.040       ideal clocks
clock tree                      -0.033 / -0.373       0.047
global route                    -0.034 / -0.931       0.053
detailed route                  -0.328 / -13.803      0.049
sign-off, extracted             +0.248                +0.062 (fast)
=============================== ===================== ==================

=============================== ==========================================
figure                          value
=============================== ==========================================
router violations, DRC, LVS     0, 0 markers, clean
antenna violations              0
placed cells                    23,404 (431,925 um2), 63.5% of the core
routed wire                     1,026 mm, 164,311 vias
core clock arrival              2.775 ns at the slow corner, with the
                                1.2 ns source latency
power on the workload           18.07 mW, static IR drop 0.087%
=============================== ==========================================

The partition's sign-off verdict is SIGNOFF PASS with 29 checks passed.
Its picture is ``runs/r13-mer_part-routed.png``.

Routed top
----------

The figures below come from the top of run r16, built on the partition's
views of run r13, and its whole sign-off run. Run r16 is run r15 with the
stage of scripted edits added after fill. The flow's figures use
global-route parasitics and the partition's timing views.

=============================== ==========================================
figure                          value
=============================== ==========================================
die                             3,627.84 x 1,209.60 um, 4,388,235 um2
setup, routed (ns)              -0.087 WNS, -0.719 TNS (flow, r15), +0.152
                                (sign-off)
worst hold, routed (ns)         0.100 (flow, r15), +0.075 at the fast
                                corner (sign-off)
global-route overflow           0
router violations               0
cells                           11,038 (279,857 um2) after the edits
signal wire length              1,405 mm
sign-off verdict                SIGNOFF PASS, 30 passed
=============================== ==========================================

Its picture is ``runs/r16-mer_top-routed.png``.

The top's sign-off configuration leaves out the kit's extra rule decks, as
a release run does above 10,000 cells. On the top's GDS two of them had not
finished after two hours, while the other five came out clean on run A. The
top's run also needs the partition's own run under
``build/signoff/mer_part``, on the same GDS: without it the partition is
checked inside, and the kit's memory layouts break the 5 nm grid by 1 nm.

Release 1.1
-----------

Release 1.1 adds the report limit of the specification's Echo table
section to the partition by a functional ECO on release 1.0's final
database, and keeps the top's routed database. The partition's ports, pins,
pin order, outline and clock tree are those of release 1.0, which its
sign-off holds with ``[frozen]``, and its abstract is byte-identical to
release 1.0's. The top therefore needs no change for the new partition, and
its layout is streamed with the new partition's GDS. Its sign-off, flat
timing and the other checks on the final databases read the new
partition's views, netlist and extraction.

The top of release 1.1, run r18, is the top's flow run again from its
sources on release 1.0's partition, with the stage of edits that now finds
its buffers on flat timing. Its routed and filled database came out byte
for byte as r15's, which is release 1.0's, so the top keeps its released
routed database. Only the global route's database file differed in its
bytes, with r15's timing report, and the detailed route after it was
byte-identical. On that database the stage sizes seven buffers where r16
named eight. The top's sign-off holds the final database to
``12_fill.odb`` with ``[frozen]``: ports, logic, clock tree, pins, pin
order and outline are kept.

The partition's figures of run r17 are in ``runs/r17-partition-functional-eco.rst``
and the release run's in ``runs/release-1.1.rst``. The new registers are
not on any scan chain, so the scan chains and their simulation are those of
release 1.0.

Release 1.2
-----------

Release 1.2 completes the scan of release 1.1's partition and adds spare
cells to both levels, so that the next fix can be made in the metal layers
alone. Both are ECO stages on the released databases, and the RTL is
release 1.1's. The partition's stages ``14_scan_eco`` and ``15_spares``
start from release 1.1's final database, which the flow rebuilds in
``build/mer_part_11``, and the top's stage ``14_spares`` starts from its
own ``13_routed_eco``. The partition keeps its ports, pins, pin order,
outline and clock tree, and the top its ports, logic, clock tree, pins, pin
order and outline, which both sign-offs hold with ``[frozen]`` with the
spare cells excepted. The stages and their settings are described under
Scan and spare ECO in ``doc/flow.rst``, and the runs in
``runs/r19-partition-scan-spares.rst`` and ``runs/r20-top-spares.rst``.
The release run at commit ``33521f0`` rebuilt both runs byte for byte from
a clean checkout and passed every step of ``make signoff``
(``runs/release-1.2.rst``), and the figures below are those of that run.

Scan of the report limit
~~~~~~~~~~~~~~~~~~~~~~~~

The report limit's nine registers are scan registers of their clock's
chains in release 1.2, each between the two chain neighbours that add the
least wire. All nine are clocked by ``clk_core``. The scan ports and their
order are unchanged, and the top's chains ``8P + i`` take the partition's
new lengths from its ``scan_chains.txt``.

======= ================ ================ ==========================================
chain   release 1.1      release 1.2      registers linked
======= ================ ================ ==========================================
2       451              454              ``staged_data[123:121]``
3       451              453              ``pending_limit[1:0]``
6       452              456              ``pending_limit[2]``, ``cfg_report_limit[2:0]``
======= ================ ================ ==========================================

The other chains keep their lengths: chains 0, 1, 4 and 5 451 and chain 7
266. Every register of both final netlists is on a chain but for the spare
registers (``make scan-unchained``).

Spare cells
~~~~~~~~~~~

Each level holds clusters of one mix, chosen for the gate-level fixes of
this logic: two ``sg13g2_sdfrbpq_1`` scan registers with reset, two
``sg13g2_nand2_1``, two ``sg13g2_nor2_1``, one each of ``sg13g2_xor2_1``,
``sg13g2_mux2_1`` and ``sg13g2_a21oi_1``, and ``sg13g2_inv_1``,
``sg13g2_inv_4``, ``sg13g2_buf_1`` and ``sg13g2_buf_4``. Every input is
tied low, or high for the registers' resets, through tie cells of the
cluster, four ``sg13g2_tielo`` and one ``sg13g2_tiehi``, and every output is
open. A cluster's cells are named ``spare_cNN_KIND``, for instance
``spare_c07_nand2_1``, so that a later ECO finds them by query.

The spare registers of a cluster are clocked through the cluster's own
``sg13g2_buf_2``, whose input hangs on the nearest leaf of the ungated
register trees of the core and ring clocks with room under the fanout
limit of 8. A leaf, and no net further up, takes it, since a branch on a
net that drives buffers delays every register below it: on the top's
buffer chain that carries the clock east, two cluster buffers delayed the
merge's registers by 0.093 ns. The clusters' wires delay the leaf's own
registers too, so a leaf whose registers start a path with less than
0.5 ns of setup slack, on the stage's timing of its global routes, takes
no cluster. In run r32 four clusters on the leaf of the merge's
``g_link[3].u_link/count[0]`` raised its load from 0.024 to 0.190 pF, and
the path from that register to ``u_merge/write_data[25]`` lost 0.17 ns.
The stage's estimate had given that leaf 0.455 ns, and the extraction
0.142 ns. At the top most leaves already drive eight sinks, so clusters
share the leaves with room. A metal-only change
that uses a spare register therefore needs no clock wire: it cuts the data
pin from its tie and joins it to the logic, and joins the reset pin to the
nearest reset leaf with room, or leaves it tied high for a register
without reset. The clock buffers are don't-touch like the rest of the
cluster, and the frozen clock tree of each sign-off excepts them and the
spare registers as new sinks.

========================================= ================== ==================
figure                                    ``mer_part``       ``mer_top``
========================================= ================== ==================
grid, columns by rows                     4 by 6 over the    12 by 2 over the
                                          core               strip
clusters                                  21                 18
spare cells, area                         5,905.9 um2        5,062.2 um2
share of the standard-cell area           1.35%              1.78%
spare registers, on the core clock        42, 36             36, 26
farthest cluster buffer from the nearest  171.3 um           368.3 um
pin of its clock leaf
largest distance from a register to the   184.0 um           230.8 um
nearest spare cell
limit of ``make spare-distance``          220 um             300 um
========================================= ================== ==================

The partition's grid leaves out the places on a memory or within 20 um of
one, so that of its 24 places the north row's three on the memories fall
away and its fourth lies in the north gap between them. At the top the grid
spans the strip from the westmost to the eastmost of the top's registers,
above the partitions with 20 um between, and leaves out the places on the
report buffers, so that 12 clusters stand in the lower row, just above the
partitions' north edge, and 6 in the upper row beside the buffers. The
lower row lies under the strip's densest routing, whose congestion is in
the wires and not in the rows: the legalizer found free sites for every
cluster, but spread a cluster's cells over up to 133 by 117 um where few
sites were free near its place, against 70 by 110 um in the partition.
The clusters add no net but their tie nets and clocks, and the ECO round
routed them without a violation left. From
the top's spare cells the sequencer's registers lie at most 138.5 um away,
the merge's 211.8 um and the stream's 156.9 um, and the farthest register
of the top is the core reset synchronizer's first stage, at 230.8 um. The
clusters are the highlighted cells of the pictures
``runs/r19-mer_part-spares.png`` and ``runs/r20-mer_top-spares.png``.

Each cluster's spare registers are clocked later than the registers that
they would stand in for, since the cluster's buffer adds a stage below the
leaf. ``make clock-report`` gives, at both corners, each cluster's spare
register arrival against the mean arrival of the functional registers of the
same clock within the level's spare distance, the partition's in
``u_part0``, and lists a cluster that lies more than the designed skew of
0.65 ns from them. The partition has no designed skew of its own, so the
report takes the top's for both levels.

========================================= ===================== =====================
figure, run r21                           ``mer_part``          ``mer_top``
========================================= ===================== =====================
spare registers after their neighbours,   +0.118 to +0.234 ns   +0.059 to +0.259 ns
slow corner
the same, fast corner                     +0.047 to +0.088 ns   +0.008 to +0.089 ns
functional registers within the spare     63 to 947             20 to 817
distance of a cluster
clusters beyond the designed skew         none                  none
========================================= ===================== =====================

Seven clusters lie more than 0.2 ns late at the slow corner, the
partition's c06, c18 and c20 and the top's c06, c07, c14 and c15. Their
buffer stage gives 0.145 to 0.209 ns of it and the leaf's own lateness at
most 0.071 ns. A metal-only change that uses a spare register times it with
this lateness, which takes hold margin from the paths that it captures and
setup margin from those that it launches.

The enable of the second slot gate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 1.1's flat timing the four worst setup paths, at +0.025 ns,
were one path in each partition copy: the clock-gate enable from
``u_channel0/u_edge/echo_peak[0]`` to
``u_channel0/u_echo_table/g_slot[1].u_slot_gate``, whose gate is clocked
0.99 ns before the launching register. On release 1.0's partition the same
endpoint read +0.070 ns. Release 1.1's records named the top's recovery
path into ``u_stream/capture1[31]`` there instead, which reads +1.061 ns
in the same report; the records r18 and release 1.1 are corrected.

The functional ECO changed no cell, pin or clock arrival on that path. Its
new wires took the tracks beside the gate's enable net, the output of
``u_channel0/u_echo_table/_1892_`` (``sg13g2_nor3_2``): a patch net of the
echo table ran on the next Metal4 track for about 15.5 um, and a released
net that the round's router moved came nearer too. The enable's slow
extraction grew from 32.31 to 34.90 fF, its slew at ``GATE`` from 0.459
to 0.494 ns, the gate's setup time from 0.280 to 0.294 ns, and the driver's
delay by 0.020 ns, which is 0.034 ns of the 0.045 ns lost. The rest lies on
eight nets of the same cone, each with 0.05 to 0.34 fF of new coupling.
Spacing the patch's nets away only let another patch net take the freed
track, so the scan ECO routes the enable itself again with a free track on
each side (a non-default rule of 0.5 um spacing on Metal2 to Metal5).

Release 1.3
-----------

Release 1.3 changes the set-up that implementation and sign-off share and
no database. The fast extraction holds 0.88 of nominal capacitance, the
sign-off reads the kit's standard-cell Liberty at every corner, and the
top's wire values are measured on its released routed database, as the
flow notes give them under Liberty and extraction at the corners and Wire
capacitance of the top. Run r21 judged release 1.2's databases on that
set-up, and no check of either level failed, so no ECO stage was added.
The partition's views are written again from the corrected extraction, and
of them only the fast view changed. The hand-off views are written again
as well.

``make signoff RELEASE=1`` runs both sign-offs with ``--release``. The
release run of release 1.3 at commit ``96112d7`` did so from a clean
checkout with an empty build folder, built every database of release 1.2
again byte for byte but the global routes, and passed all 19 steps in 149
minutes (``runs/release-1.3.rst``).

Functional slack by stage
-------------------------

The flow times every stage with the functional constraints read without
``SIGNOFF_MODE``, which leave ``scan_en`` free with a port delay (and, at
the top, tighten the report port), so its stage reports mix the shift
paths into the functional figures. ``make
stage-slack BLOCK=LEVEL`` loads each saved stage database of a level and
times it twice, as the flow does (flow) and with ``scan_en`` and
``scan_mode`` held at 0 as sign-off's functional mode reads the same file
(func). ``SLACK_SOURCE`` names the folder of the databases, which is only
read. Each session loads the slow and fast corners, as the stages do, and
the figures are the worst over both. A stage before the routes is timed on
the estimate that it was built with, placement until the clock tree and the
global routes with the global-route factors at global route. A routed stage
is timed on the extraction of its own database, the flow's where a list of
inputs names the stage's checksum and otherwise one that the check makes
with ``flow/lib/extract.tcl`` into its work folder. The detailed route has a
second row on the global routes with the plain layer values, on which its
own report times it. The check writes
``build/stage_slack/LEVEL/stage_slack.txt`` with the worst endpoint of each
stage in each mode, and fails when a database, an extraction, a stage
report or a session's result is missing or a line cannot be parsed.
``make stage-slack-bad`` shows it failing on a copy of the results with one
result missing, one figure unparsable and the detailed route's report gone,
and on a folder without databases.

The table gives setup and hold slack in ns, from the released databases of
run r13 (``mer_part``) and of runs r15 and r16 (``mer_top``, whose stages up
to fill are r15's and whose routed edits and final database are r16's).
Hold is the same in both modes at every stage.

======================= ============= ======== ======== ======== ======== ======== =======
stage                   parasitics    mer_part mer_part mer_part mer_top  mer_top  mer_top
                                      flow     func     hold     flow     func     hold
======================= ============= ======== ======== ======== ======== ======== =======
floorplan to power grid placement     -111.683 -111.683 -0.631   -80.514  -80.514  -0.729
global placement        placement     -157.251 -157.251 -0.561   -110.953 -110.953 -0.470
detailed placement      placement     -0.040   -0.040   -0.559   -0.078   -0.078   -0.426
clock tree              placement     -0.077   -0.018   0.047    -0.018   0.144    0.092
global route            global route  -0.034   0.042    0.053    -0.002   0.159    0.098
detailed route          global route, -0.328   -0.328   0.049    -0.087   -0.052   0.100
                        plain values
detailed route          extraction    -0.019   0.000    0.039    -0.813   -0.813   0.064
extracted repair        extraction    -0.019   0.070    0.039    -0.150   -0.004   0.065
fill                    extraction    -0.019   0.070    0.039    -0.150   -0.004   0.065
routed edits            extraction                               -0.150   0.021    0.065
final                   extraction    -0.019   0.070    0.039    -0.150   0.021    0.065
======================= ============= ======== ======== ======== ======== ======== =======

Before detailed placement the netlist has no buffers, which scan
replacement removes, and the worst endpoints are ``RESET_B`` pins on the
core reset net of 3,148 pins (partition), so those rows measure only that.
Detailed placement times ideal clocks, and both modes agree. From the clock
tree on, the partition's flow figures are set by ``scan_en`` at the ``SCE``
pins of the ring node's registers and of the ring reset synchronizer, which
``scan_en`` reaches within the bound of one core period from the core clock
to the ring clock. At the top the flow's constraints also tighten the
report port's budget by 0.25 ns, so up to the detailed route its worst
endpoint is the enable of the report stream's spare clock gate, reached
from ``rpt_ready``, and from the repair stage on it is the partitions'
``scan_en`` pins.

The detailed route's own report reads -0.328 ns in the partition in both
modes, at ``u_channel0/u_edge/u_divider1/operand_numerator[12]``. That
report takes the global routes with the plain layer values, since the
stage does not set the global-route factors, and the same database reads
0.000 ns in the functional mode on its extraction. At the final database
the functional slack is +0.070 ns in the partition, at the enable of
``u_channel0/u_echo_table/g_slot[1].u_slot_gate``, on the flow's OpenRCX
extraction, where sign-off reads +0.248 ns from its own; the cause of that
difference was not examined. At the top it is +0.021 ns at
``u_merge/write_data[34]``, and the extraction of the detailed route shows
the -0.813 ns that the repair stage took up.

The stages at placement, global route and the detailed route's estimate
give the flow's own report figures to the picosecond. At the clock tree
the flow's mode reads 0.044 ns (partition) and 0.018 ns (top) below the
stage's report. The port delays count from a register that the
constraints pick at the mean arrival when they are read, and the stage
read them before its repair moved the tree. Reading them again on the
partition's estimate moves its figure from -0.077 to -0.039 ns. At the
final databases the functional setup slack is the same whether the
constraints are read before or after the extraction. Each level takes
about two minutes at four sessions of one thread.

Scan shift and reset simulations
--------------------------------

Two simulations of the project's own cover what the sign-off command does
not. Both run in Icarus on a netlist with the kit's cell and memory models,
print one PASS or FAIL line, write a report and exit non-zero on a failure.
By default the netlists are written with ``write_verilog`` from each level's
placed database into ``build/scanchk``. ``NETLIST`` (and ``PART_NETLIST``
for the partitions at the top) names other netlists, such as the final ones.

The kit's models cannot be read by Icarus as they stand, because of their
edge-sensitive ``ifnone`` paths, so the scripts write a simulation view of
them into the work folder at each run. The view leaves out the specify
blocks, connects the timing-check nets to the pins, and gives every flop a
clock-to-output delay of 0.1 ns. Without that delay a flop behind a clock
gate or a clock buffer takes its neighbour's new value on the same edge.

=================================== ================================================
target                              work
=================================== ================================================
``scan-sim BLOCK=mer_part``         shifts a pattern through the partition's eight
                                    chains
``scan-sim BLOCK=mer_top``          the same through the top's 36 chains, with the
                                    partitions' netlist in each ``u_partP``
``xsim``                            four-state reset simulation of the top with its
                                    partitions
``scan-sim-bad``, ``xsim-bad``      the same checks on a broken copy of the netlist,
                                    which must fail
=================================== ================================================

The scan simulation runs in shift mode (``scan_en`` and ``scan_mode`` high,
both clocks at 40 ns, both resets inactive, every other input low). Each
chain receives zeros for longer than the longest chain, then one walking
one, then ``0011`` repeated over twice the longest chain's length. The one
and the phase of the ``0011`` run differ from chain to chain, so crossed
chains show. ``scan_in`` changes at the falling edge and ``scan_out`` is read
1 ns before the rising edge. A chain passes when the walking one appears
after exactly the length in the flow's ``scan_chains.txt`` and every bit read
from that cycle on, unknown bits included, equals the bit shifted in that
many cycles earlier. At the top, chain ``8P + i`` takes the length of the
partition's chain ``i``. The report is ``build/BLOCK/reports/scan_sim.txt``.

The reset simulation starts with every register and memory word unknown and
holds ``rst_core_n`` low for 120 ns and ``rst_ring_n`` for 160 ns from time
zero, the minimum lengths in the specification. ``clk_core`` runs at 7.5 ns
and ``clk_ring`` at 40 ns from 13 ns on. Every ``adc_data`` sample is at
mid-scale, ``rpt_ready`` is high and the ring host and scan inputs are low.
Both resets act asynchronously, so the six control outputs (``rpt_valid``,
``rpt_last``, ``tx_strobe``, ``ring_busy``, ``ring_done`` and
``ring_error``) are read first at 1 ns, before any clock edge, where only
the resets can have set them. They are then read at every falling edge of
either clock until 300 ring cycles after the ring reset ends. Any unknown or
floating value fails. The report is ``build/mer_top/reports/xsim.txt``.

Each check was seen to fail on a broken input. ``tests/cases/scan_cut_link.py``
ties the scan input of the 200th flop of chain 3 to 0 in a copy of the
partition's netlist, and ``scan-sim-bad`` passes only when that chain alone
fails (chains 3, 11, 19 and 27 at the top). ``tests/cases/xsim_lost_reset.py``
ties high the reset of the register behind ``rpt_valid`` in a copy of the
top's netlist, and ``xsim-bad`` passes only when ``rpt_valid`` is reported
unknown.

The results below come from netlists written from the placed databases
(``7_detail_place.odb`` of ``mer_part`` and of ``mer_top``, before the clock
tree) in one Icarus session each. Every chain returned its pattern after
exactly its reported length, with no unknown bit.

===================== ==================================== ========== ===========
check                 chains and measured lengths          cycles     run time
===================== ==================================== ========== ===========
``mer_part`` scan     chains 0 to 5 451, chain 6 452,      2,332      15 s
                      chain 7 266
``mer_top`` scan      chains 8P to 8P + 7 as in the        3,985      2 min 42 s
                      partition, 32 776, 33 777, 34 777,
                      35 226
``mer_top`` reset     no control output unknown in 25      300 ring   13 s
                      samples with a reset held and 1,900  cycles
                      after
===================== ==================================== ========== ===========

On the broken copies the partition's scan simulation failed on chain 3
alone (walking one not seen, 461 mismatches), the top's on chains 3, 11, 19
and 27 alone, and the reset simulation on ``rpt_valid`` alone, unknown at
1 ns.

Registers on no scan chain
--------------------------

``make scan-unchained`` lists the registers of a level that lie on no scan
chain. It reads the same netlist as the scan simulation, and with
``NETLIST_STAGE=final`` the flow's own ``build/BLOCK/final.v``. A register
is an instance of a standard cell with an ``ff`` or ``latch`` group in the
kit's slow Liberty. Clock gates, memories and the partitions at the top are
not registers of the level, and a cell that is none of these stops the
check.

Each chain is followed from its ``scan_in`` port to the next register's
scan input and on from that register's scan output, the pins that the
cell's ``test_cell`` names (``SCD`` and ``Q``), through any buffers,
inverters and delay cells. At the top, chain ``8P + i`` must pass through
``u_partP`` on the partition's chain ``i``, and counts that chain's length
from the partition's ``scan_chains.txt``. The check fails when a chain

- stops or forks before its own ``scan_out`` port, or reaches another
  chain's port,
- holds another number of registers than the level's ``scan_chains.txt``
  gives,
- holds a register or partition whose scan enable does not come from
  ``scan_en`` through buffers and an even number of inverters.

A register on no chain must match a pattern of
``tests/scan/unchained_reasons.txt``, one pattern and its reason a line,
and any register without a reason fails the check. The file names only the
spare registers ``spare_*``, whose data, scan and reset pins stay tied off
until a metal-only change uses them. A file that cannot be read or parsed and a
netlist without registers fail the check as well. The report,
``build/BLOCK/reports/unchained.txt``, gives each chain with its reported
and traced lengths and each register on no chain with its reason, and ends
with a PASS or FAIL line. ``make scan-final`` runs the check on both final
netlists beside the scan simulations, and runs each of the four even when
another fails.

``scan-unchained-bad`` ties to 0 the scan input of the 200th register of
chain 3 of the partition, or of chain 33 at the top, with
``tests/cases/scan_cut_link.py``. It passes only when that chain alone
fails, ending after 199 registers, and the cut register is listed without a
reason. The helper follows delay cells and inverters as well as buffers,
so that it also finds its register on the routed netlists.

The check read the final netlists of both releases in about 3 s each.

=============================== =================================== ==========================
netlist                         chains, traced at their reported    registers on no chain
                                lengths
=============================== =================================== ==========================
release 1.0's ``mer_part``      chains 0 to 5 451, chain 6 452,     none of 3,424
                                chain 7 266
release 1.1's ``mer_part``      the same                            9 of 3,433, without a
                                                                    reason
release 1.1's ``mer_top``       32 776, 33 777, 34 777, 35 226,     none of 2,556
                                chains 8P + i through ``u_partP``
=============================== =================================== ==========================

Release 1.1's partition therefore fails the check. Its nine registers on no
chain are those of the report limit that the functional ECO added as plain
flops, ``cfg_report_limit[2:0]`` and ``pending_limit[2:0]`` of the
channel's configuration and ``staged_data[123:121]`` of the ring handshake.
Until they are linked into the chains, the step ``scan-final`` of ``make
signoff`` fails on this check.

On the broken copies the partition's check failed on chain 3 alone, with
261 registers on no chain (the 252 behind the cut and the nine), and the
top's on chain 33 alone, with 578.

Checks on the final databases
-----------------------------

The sign-off command judges one level at a time, with each partition as
its timing view, and does not measure the correlation targets. The checks
below cover the rest. Each runs on the final databases and their
extraction, writes a report under ``build/BLOCK/reports``, ends with a
PASS or FAIL line, and exits non-zero when its target is missed or when an
input, a report section or a parsed value is missing. Each has a ``-bad``
target that runs it on a broken input and passes only when it fails there
for the planted reason.

==================== ===================================================================
target               check
==================== ===================================================================
``flat-timing``      both final netlists linked in ``sta``, the top's SPEF and the
                     partition's SPEF read with ``-path`` for each copy, one session a
                     mode and corner, setup at the slow corner and hold at both; hold on
                     ``adc_data``, on every memory input, and the ``tx_*`` and ``rpt_*``
                     output paths by name
``clock-report``     clock arrival at the registers and memories of the top and of each
                     partition copy, and their skew over the die, at the slow and fast
                     corners; each spare cluster's registers against the registers
                     within the level's spare distance
``ir-shares``        static drop of each level with ``analyze_power_grid`` on the kit's
                     resistances, the partition fed at the top's TopVia2 cuts; each
                     level within 1.5% of the supply and the sum within 3%
``rc-correlation``   the estimate's capacitance of each net over 50 um against OpenRCX on
                     the routed partition (every net within 10%), and the 200 worst setup paths
                     on the global-route estimate against the slow extraction (each
                     within 5%)
``stage-margins``    every endpoint that met its stage's setup margin at placement,
                     clock tree or global route has a positive slack on the slow
                     extraction of the final database, in both sign-off modes, at
                     both levels
``scan-final``,      the scan shift simulation and the check of registers on no chain on
``xsim-final``       both final netlists, and the reset simulation
``antenna-strict``   the kit's antenna deck on the top's GDS, changed as the sign-off
                     notes give it so that a diode protects a gate only where the net
                     reaches it on the layers counted so far; no violation of any rule
``spare-distance``   the distance from every register of a level to its nearest spare
                     cell, held to the level's ``spare_max_distance``, each cluster
                     holding the level's mix and every spare register clocked
``spef-check``       every SPEF of each level against its nominal file on every net,
                     the slow file at 1.12 and the fast at the factor that its
                     extraction names
``eco-clock-wires``  the clock nets whose wiring each ECO stage changed against its
                     input database, and the clock arrival it moved at both corners
==================== ===================================================================

Flat timing takes its port budgets from the same ``at_mean_arrival``
reference as the top's constraints, but over the registers of the whole
die, so its port paths are not the top's own sign-off paths. IR shares are
judged on the workload's activity from each level's sign-off run, and the
drop with OpenSTA's default activity is reported beside it. Each activity is
analyzed in a session of its own, since a default pass after the workload's
in one session kept the input toggle rate that OpenSTA had fixed before the
clocks were defined, and read 169 mW for the partition where a session of
its own reads 133 mW. Both orders of the passes now give the same figures
(run r21).

The kit's deck counts a diode for every gate of a net as soon as the net
reaches one anywhere, even through a higher metal, so it passes most of the
antennas that the partitions' edges could hide. ``antenna-strict`` derives
its deck from the installed kit's at each run with the substitutions in
``tests/antenna/strict_deck.sed``, and fails when one of them no longer
applies. On the top's GDS it takes about 20 minutes. Its ``-bad`` target
draws one 0.13 um2 gate under 100 um2 of Metal1 without a diode, which must
fail rule Ant.b.

``spare-distance`` reads the final database with OpenROAD and measures from
each register's centre to the centre of the nearest spare cell. Its
``-bad`` target runs it on the database before the spares, which must fail
for want of a cluster.

``make signoff`` builds both levels from the sources to GDS and their
extraction, runs the sign-off command on each level and then every check
above, writes the hand-off views and holds them to extracted timing, and
prints one line for each step and a count of those that passed.

Open items
----------

Both levels of release 1.2 pass their sign-off, the partition in run r19
and the top in run r20, and one ``make signoff`` at commit ``33521f0`` from
a clean checkout with an empty build folder passed every step on them.
Release 1.3 judges the same databases on the corrected set-up in run r21,
where both levels pass their sign-off with the kit's Liberty at every corner
and the fast extraction at 0.88 of nominal, and its release run at commit
``96112d7`` built them again and passed every step with the release
verdicts of both levels. Flat setup passes by 0.064 ns on
the merge's path from ``u_merge/g_link[3].u_link/count[0]`` to
``u_merge/write_data[42]``, and the top's sign-off now reads the same
figure. The top's 200 worst paths are not within 5% of extraction, 83.0% at
best, for the reasons that the flow notes give under Wire capacitance of the
top. The spare cells have not been used in a metal-only change. The run
records give the figures.

The detailed route's own timing report takes the global routes without the
global-route factors, and reads the partition 0.328 ns short where its
extraction reads 0.000 ns in the functional mode. On the flow's extraction
the partition's final database reads +0.070 ns in the functional mode,
where sign-off read +0.248 ns on its own copy of the standard-cell Liberty.
The difference is the Liberty revision, as the flow notes give it under
Delay calculation against the sign-off, and since release 1.3 the sign-off
reads the kit's revision, on which release 1.2's partition reads +0.081 ns
(run r21).
