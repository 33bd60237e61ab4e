r05 First routes of the partition
=================================

The partition was taken from placement to a routed database and GDS with
the flow's new stages (``make final BLOCK=mer_part THREADS=6``): clock tree,
global route with repair on routed parasitics and antenna diodes, detailed
route with antenna repair rounds, fill, and streaming. Repair loads the
slow and the fast corner from placement on, and hold is repaired with a
margin of 0.05 ns. Global routing keeps 65%, 50% and 15% of the capacity of
Metal2, Metal3 and Metal4 to Metal5 free for the detailed router. Three
runs were made, each from the stage that its change touched.

Run A routed cleanly, but the global-route stage reported 213 slew
violations of up to 2.14 ns against the 1.0 ns limit::

    u_channel0/u_correlator/output_phase[0].u_sum/_2377_/A    1.00    2.14   -1.14 (VIOLATED)

All of them were loads of one net, ``u_channel0/u_correlator/_138_``, driven
by a single ``sg13g2_tielo`` with 332 adder inputs across the correlator.
Synthesis maps the constants of a module to one tie cell, and no repair
step buffers a tie net. From run B on, the placement stage gives every
constant input a tie cell of its own beside it (``repair_tie_fanout``, 465
low and 63 high ties). Run B then left one slew violation at global route,
1.11 ns on a buffer net that four antenna diodes had loaded after repair,
so repair at global route got a slew and load margin of 20%.

The database of run B went into the partition's sign-off
(``signoff run signoff/mer_part.toml``), which was stopped after its layout
and timing checks. Routing, antennas, grid, slack and equivalence passed,
and two faults came out. LVS found 15,857 places where a wire touches the
waveform memory's inner Metal1 and 9,417 at the walk memory::

    fail macro/RM_IHPSG13_1P_256x32_c2_bm_bist: 15857 faults at the macro's edge:
        a wire touches its inner Metal1 at (216.00, 774.90), ...

The first places lie on the rows' Metal1 rails, which ran from the west edge
of the core straight across both memories (``FOLLOWPIN ( 7680 774900 )
( 921600 774900 )`` in the DEF), because the rows under the memories were
never cut. The router's own check does not see this, since the memories'
layouts are the kit's. The floorplan now cuts the rows 2 um short of each
memory, and the rails start at x = 426.72 um. Extracted timing also gave
three pins a slew of 1.027 ns at the slow corner (``u_channel0/u_edge/_2118_/Y``
and two loads), so the margin of the global-route repair was raised to 40%.
Run C is the database with both changes.

======================================= =============== =============== ===============
figure                                  run A           run B           run C
======================================= =============== =============== ===============
setup WNS / TNS, placement (ns)         -0.143 / -0.737 -0.143 / -0.738 -0.061 / -0.539
setup WNS / TNS, clock tree (ns)        -0.033 / -0.218 -0.033 / -0.218 -0.018 / -0.238
worst hold slack, clock tree (ns)       0.049           0.049           0.046
setup WNS / TNS, global route (ns)      -0.074 / -1.149 -0.009 / -0.035 -0.119 / -2.626
worst hold slack, global route (ns)     0.051           0.054           0.051
slew violations, global route           213             0               0
global-route overflow                   0               0               0
router violations, end                  0               0               0
antenna violations after routing        1, then 0       3, then 0       2, then 0
antenna diodes                          38              56              26
cells (fill excluded)                   22,840          23,371          23,453
utilization                             63.0%           63.5%           63.7%
extracted setup / hold slack (ns)                       0.533 / 0.021
======================================= =============== =============== ===============

The figures above the last line are the flow's own, at the slow and fast
corners with placement or global-route parasitics. Most of the setup
misses at global route are ``SCE`` pins of ring-domain flops reached from
``scan_en``, which the flow leaves free with a core-clock input delay so that
shift paths are repaired. That path is bounded only by the 7.5 ns crossing
limit, and both sign-off modes hold ``scan_en`` constant. In run C two other
endpoints miss, ``u_channel0/u_edge/edge_trail_quotient[4]`` by 25 ps and
``u_channel0/u_echo_table/order[8]`` by 3 ps. Extraction gave run B a setup
slack of +0.533 ns at the slow corner (``u_echo_table/g_slot[7]`` clock gate
enable) where the flow read -0.009 ns, and a hold slack of +0.021 ns at the
fast corner on ``u_capture/u_memory/u_macro/A_DIN[0]``.

Global routing of run C used 59.7% of Metal2 and 52.4% of Metal3. The
routed signal wiring is 1,011 mm long (Metal2 308 mm, Metal3 432 mm, Metal4
164 mm, Metal5 107 mm in run B) with 164,380 vias. Run times with six
threads, run C: scan netlist to placement 47 s, clock tree 35 s, global
route 2 minutes 20 s, detailed route 9 minutes 14 s (optimization passes
from 5,169 violations to 0, then one antenna round of 2 diodes and its
route), fill, final database and GDS 24 s, 13 minutes in all.

Not judged here: the extracted timing and every deck check of run C, which
are in the sign-off record of the partition (r06).

The routed partition of run C, drawn from ``final.odb`` by
``flow/lib/image.tcl`` with ``IMAGE_STAGE=final``:

.. image:: r05-mer_part-routed.png
   :width: 400
