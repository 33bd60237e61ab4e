Run r17: the report limit by functional ECO
===========================================

Release 1.1 adds a report limit ``R`` to each channel bank, an RTL change
after the freeze for that change request. It touches six files: the ring
node passes bank bits 114:112 in its crossing request, the channel's
configuration stages them into pending and shadow registers, and the echo
table skips from the last rank that the limit lets out to its end beat.
The partition is changed by a functional ECO on release 1.0's final
database, not implemented again. That database is r13's, rebuilt in
``build/mer_part_base`` by the flow of this release from release 1.0's RTL.
The rebuild was byte-identical to r13 at detailed route and in the final
database, netlist, GDS, extraction and all four views. The top is built on
that partition and is not part of this run.

The patch
---------

The changed RTL synthesizes to 19,773 cells against 19,736. Seven of the
netlist's 26 modules differ, but only 13 registers change function. The
nine new ones are the three staging bits of the limit, its three pending
and three shadow bits. The four changed ones are the echo table's
``send_rank``, whose next state now depends on the limit. Their fan-in
cones in the resynthesized netlist hold 43 cells. The stage copies them
into the released database and moves ``send_rank``'s data pins to the new
cones, and the 10 gates of the old cones that then drove nothing were
removed. The sign-off proves the result equal to the resynthesis and to the
RTL, register by register.

First attempt
-------------

The first patch took each new register's clock and reset from the net of a
released register of its group. It passed the equivalence and frozen
checks, and failed the electrical check on eight pins: two reset buffers
and two clock leaves of the pending and shadow gates at a fanout of 10 or
11 against the limit of 8, and four register outputs at 9 to 11, which the
copied cones had loaded beside the released gates.

The stage now follows the clock and reset trees up through their buffers
and down to every leaf, and hangs each new register on the nearest leaf
with room under the limit, so the nine registers went to seven clock leaves
and four reset nets. A data net that the patch takes over the limit hands
its new loads to an ``sg13g2_buf_2``, which four nets needed.

Results
-------

The stage's report, ``build/mer_part/reports/functional_eco.txt``::

    new registers: 9
    changed registers: 4
    cells added: 56
    cells removed: 10
    nets routed again: 93
    antenna rounds: 1
    antenna violations after: 0

The router went from 381 violations to 291, 253 and 0 in the patch's
round, and one antenna round put a diode on the one net that the check
found and routed it again (22, 2, 2 and 0 violations). The sign-off's frozen check compared the final database with
``build/mer_part_base/final.odb`` and kept ports, pins, pin order, outline
and clock tree, with the nine new registers excepted as new sinks::

    figures: cells_added=56 cells_removed=10 cells_resized=0 cells_moved=0 nets_rerouted=222

=================================== ================= =================
figure                              r13               r17
=================================== ================= =================
synthesized cells                   19,736            19,773
cell area (um2)                     431,925           432,720
routed wire (mm)                    1,026             1,033
setup slack, slow corner (ns)       +0.248            +0.202
hold slack, fast corner (ns)        +0.062            +0.062
power on the workload (mW)          18.07             18.08
sign-off verdict                    SIGNOFF PASS, 29  SIGNOFF PASS, 30
=================================== ================= =================

Run r17 is ``make part-final THREADS=8`` with the released partition
already built, as ``make signoff`` runs it, which took 16 minutes, and the
sign-off run ``signoff run signoff/mer_part.toml --record``. The check
that r13 lacked is ``frozen``. The release run of 1.1 built the same
partition again, byte for byte, and its sign-off gave the same figures.

The worst setup path is now the recovery of the core reset into
``u_channel0/u_edge/above_history[9]``, through the reset tree's
``sg13g2_buf_1`` chain. None of its buffers drives a new register, and the
0.046 ns that it lost against r13 was not traced to a net.

What failed or went unchecked
-----------------------------

* The first patch failed the electrical check, as given above.
* The changed registers are named in ``flow/mer_part/functional_eco.tcl``
  rather than found by the script. A Yosys equivalence run between the two
  netlists to find them did not end within ten minutes on the echo table
  alone and was given up; the sign-off's equivalence check covers a
  register left out of the list.
* The nine new registers are plain ``sg13g2_dfrbpq_1`` on no scan chain,
  so the chains and the scan simulation are release 1.0's, and these
  registers are not reached by scan.
* The insertion of the fanout buffers appends a number to the names that
  the stage gives them (``eco_fanout_13184``).
