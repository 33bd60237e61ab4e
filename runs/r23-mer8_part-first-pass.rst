r23 The partition of two channels from RTL to GDS
==================================================

Run r23 takes the derivative's partition ``mer8_part`` through the flow
from synthesis to the final database, its GDS, views and extraction, and
its sign-off, in ``build/mer8_part`` with eight threads. The partition is
``mer_part`` with ``CHANNELS`` = 2, so every instance name starts with
``u_part/``. The flow and its set-up are release 1.3's. The level's own
files are ``flow/mer8_part/``, which take the floorplan, clock and ECO
procedures of ``mer_part``, and one new stage script,
``flow/lib/global_place_timing.tcl``. Two runs were made, A and B, and B
differs from A only in its global placement.

Synthesis
---------

``make synth BLOCK=mer8_part`` gives the netlist of run r22: 38,648
instances, the four memories among them, 6,530 flip-flops, and 635,511 um2
of standard cells. A channel synthesizes to the cells of the four-channel
design's channel, and the shared units add 2,712. The counts below are
instances of each module with their submodules, memories included.

========================== ========= ========= ===============
module                     instances cells     area (um2)
                                     each      each
========================== ========= ========= ===============
``mer_channel``            2         17,968    276,053
``mer_baseline``           2         5,351     60,850
``mer_cfar``               2         3,628     60,800
``mer_edge``               2         3,695     56,940
``mer_correlator``         2         3,398     52,600
``mer_echo_table``         2         1,487     32,147
``mer_capture``            2         217       7,765
``mer_counters``           2         192       4,952
``mer_ring_node``          1         1,251     33,643
``mer_config``             1         782       34,826
``mer_report_port``        1         634       13,493
``mer_shot_input``         1         28        1,130
partition                  1         38,648    635,511
========================== ========= ========= ===============

The units of a channel include their submodules
(``build/mer8_part/synth_stat.txt``).

Floorplan
---------

After scan replacement the partition holds 717,109 um2 of cells and
155,231 um2 of memories. At the starting utilization of 56% and with the
die three times as wide as high, counting four partitions, channels of
29.76 um and a top strip of 204 um with its margins, the core is
1,171.20 x 1,330.56 um and the die 1,186.56 x 1,345.68 um
(1,596,733 um2). Each waveform memory stands flush with its north corner
and each walk memory flush with its side edge 42.16 um below it, so the
north gap between the waveform memories is 337.92 um wide. It holds
``clk_core`` at x = 593.28 um and the 86 shot and report pins at about
3.4 um pitch. The 24 converter pins of each channel lie under the middle
of its half at 14.7 um pitch. Hold keep-outs of one row stand over both
converter spans and under the pin edge of every memory.

The 42 spare clusters are placed at the power-grid stage, before global
placement, at the centres of a grid of six columns and seven rows. A
cluster is two rows of 37.44 um with the mix of release 1.2 and its five
tie cells, fixed in place. Six places fell on a memory, its 10 um halo or
a keep-out and moved to the nearest free spot, four of them to the rows
under the waveform memories' pin edges, two of those in the pin channels
that face the walk memories. The registers of each cluster are
clocked straight from ``clk_core`` and ``clk_ring``, so that the tree
takes them as sinks, and the stitch leaves them off the chains with their
scan pins tied. The spare cells take 11,431 um2, 1.57% of the cell area.
Before placement no row site lies more than 193.8 um from a cluster's
centre, and the stage stops if one lies beyond the level's distance of
220 um. With a grid of two by two the stage stops so::

    spares: row site at 7.68, 7.56 lies 623.5 um from the nearest cluster, over 220.0 um

Placement
---------

Run A placed by wirelength, as ``mer_part`` does. Placement ended at
-0.355 ns, inside 5% of the period, but the partition's halves are
narrower than the one-channel partition and twice as tall. Each edge unit
stretched over about 800 um between its walk memory at the side edge and
the correlator and baseline to the south, and the echo tables crowded the
report port under the north gap. Once the tree was built, the slot-gate
enables of both echo tables missed by up to 1.160 ns in the functional
mode, against -0.004 ns for the same path in ``mer_part``. The path from
``u_edge/echo_peak`` through 21 gates to
``u_echo_table/g_slot[7].u_slot_gate`` took 7.34 ns against 6.22 ns there,
on about 545 um of wire, and the slot gate is clocked 0.95 ns before the
gated registers that launch it.

Run B places with ``global_placement -timing_driven``
(``flow/lib/global_place_timing.tcl``), which the Makefile uses for this
level alone. Placement then ends with core-clock slack of +0.221 ns, and
the functional misses after the tree fall from 42.7 ns to 6.0 ns in
total.

.. image:: r23-mer8_part-placement.png
   :width: 420

=================================== ===================== =====================
figure                              run A                 run B
=================================== ===================== =====================
placement, setup WNS / TNS (ns)     -0.355 / -6.767       +0.221 / 0.000
placement, cells, utilization       43,552, 59.6%         43,382, 59.4%
clock tree, functional WNS / TNS    -1.160 / -42.7        -0.588 / -6.0
clock tree, flow's WNS / TNS        -1.172 / -547.1       -0.693 / -245.6
clock tree, hold (ns)               +0.042                +0.036
=================================== ===================== =====================

The functional figures hold ``scan_en`` at 0, as sign-off does, and the
flow's figures leave it free with its core-clock input delay.

Routing and repair
------------------

Run B's global route has no overflow, with 61% of Metal2, 49% of Metal3,
16% of Metal4 and 6% of Metal5 in use. Detailed routing ended with no
violation after five iterations, in 31 minutes, and one antenna round
added three diodes. The routed signal wiring is 1,925 mm long (Metal2
612 mm, Metal3 777 mm, Metal4 365 mm, Metal5 171 mm). The waveform
memories' pins that the walk memories face leave through the 40 um pin
channel on Metal3 and Metal5, as planned.

.. image:: r23-mer8_part-routed.png
   :width: 420

The extraction of the detailed route gave one slew and one capacitance
violation at the walk memories' pins and a hold miss of 0.008 ns at a
waveform memory's data input. The repair round added seven buffers, sized
29 cells and added two hold buffers.

====================================== ================= =================
stage (run B)                          functional        flow's
                                       WNS / TNS (ns)    WNS / TNS (ns)
====================================== ================= =================
global route, before repair                              -1.248 / -355.8
global route                           -0.556 / -7.5     -0.720 / -271.6
detailed route, extracted, before                        -0.390
repair
final, extracted                       +0.236 / 0.000    -0.394 / -119.0
final, hold, fast corner               +0.021            +0.021
====================================== ================= =================

The final database's worst functional path runs inside the first channel's
edge unit, from ``u_edge/lead_select[15]`` through 24 gates into
``u_edge/edge_trail_quotient[3]``. Its hold is worst at the first
channel's waveform memory. Every path that the flow's own figures leave
negative is a crossing from ``scan_en`` into a ring-domain register's
``SCE`` pin, for instance ``u_ring_node/g_zone[1].rejections_value[12]``.
The flow times ``scan_en`` as a core-clock input 3.2 ns after the mean
register arrival, and the crossing bound is 7.5 ns. With the tree's
insertion of about 2.2 ns, the distribution of ``scan_en`` to 6,600 loads
over the partition has less than 1 ns. Sign-off holds ``scan_en`` at 0 in
the functional mode and times the shift mode at 40 ns, where these paths
do not bind, but the flow's repair spends its effort on them at every
stage.

The final database holds 46,423 cells besides the fill, 842,299 um2 of
cells and a utilization of 64.0%, with 629 delay cells and 19 diodes.
Every register lies within 173.0 um of a spare cell
(``tests/spares/spare_distance.tcl``), the chains trace 868 or 869 flops
each on ``clk_core`` and 450 on ``clk_ring``, the 84 spare registers are
the only ones on no chain, and the scan shift simulation of the final
netlist passes on all eight chains in 4,417 cycles.

======================= ============ ============
run time at 8 threads   run A        run B
======================= ============ ============
synthesis to floorplan  1 min        1 min
placement               3.6 min      4 min
clock tree              3.4 min      3.5 min
global route                         15 min
detailed route                       31 min
extraction and repair                14 min
fill to GDS and views                4 min
======================= ============ ============

Sign-off
--------

``signoff run signoff/mer8_part.toml --out build/signoff/mer8_part -j 4``
on the final database took 81 minutes::

    SIGNOFF FAIL mer8_part (not signed off): 22 passed; failed: bench, mutants, gatesim, power, ir, record; not applicable: lock, frozen, rebuilt, levels, goals, faults

Layout, timing and equivalence pass. The setup slack is +0.236 ns at the
slow corner in the functional mode, on the path above, and +4.988 ns in
the shift mode. The hold slack is +0.021 ns at the fast corner in both
modes, at the first channel's waveform memory. The core clock arrives at
the registers 3.16 ns after its source at the slow corner, with 0.52 ns
of skew. DRC, the kit's extra rule decks, LVS, antennas, slew,
capacitance and fanout are clean.

Every failed check but one fails because the bench instantiates
``mer_top`` and so no ``mer8_part``. The bench reports ``mer8_part must
stand as mer_tb.dut.u_part0; found: none``, the gate-level runs ``the
bench does not instantiate mer8_part`` on all 24 items, the mutants catch
0 of 30 and 0 of 20, and power and IR stop on ``the workload test=workload
fails on the final netlist: it is not in the bench``. The record check
fails since ``runs/signoff.csv`` has no row of this level, and the run was
not made with ``--record``.

The sign-off was run again on the same final database from commit
``17f78f7``, whose bench runs on ``mer8_top``, in a folder of its own
(``signoff run signoff/mer8_part.toml -j 4``). Every check that ended by
the session's stop passed, among them bench, coverage, power, IR, DRC with
the extra decks, LVS, slack, clocks and electrical. The gate-level runs
and the mutant draw were still going at the stop, so the run gave no
verdict.

Not run
-------

``make check`` knew the pin sides of ``mer_part`` and ``mer_top`` only
when this run was made; it now knows the derivative's levels, and all
targets of this placement are met. The level has no entry in
``flow/tech/sg13g2_correlated.tcl``, so its placement and global-route
estimates take the kit's per-layer values without global-route factors,
which lay Metal2 about 1.6 times over at ``mer_part``. Its correlation
with extraction and its stage margins were not judged, and no entry of
its own was written, since every stage of every level reads that file.
