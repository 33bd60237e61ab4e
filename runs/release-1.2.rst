Release 1.2
===========

Release 1.2 completes the scan of the partition and adds spare cells to
both levels, by ECO stages on release 1.1's databases with release 1.1's
RTL. Its partition is run r19 and its top run r20, and both were built
again, byte for byte, by the release run below at commit ``33521f0``.
Releases 1.0 (commit ``d0e3e4f``) and 1.1 (commit ``740bb68``) stay as
they were.

The release run
---------------

The figures of runs r19 and r20 were recorded in ``runs/signoff.csv`` by
commit ``f1cbe83``, before the run. ``make signoff THREADS=8`` then ran
once, from a clean clone of commit ``33521f0`` placed beside the locked
limits, with ``build/`` linked to an empty folder and an environment of
``PATH``, ``PDK_ROOT``, ``PYTHON_EXE`` and an empty ``HOME`` alone. It
started at 00:51 and ended at 04:01. It rebuilt release 1.0's partition
from its RTL, release 1.1's and release 1.2's partitions from it by their
ECO stages, and the top beside them, and ran both sign-offs and every own
check. Its lines were::

    signoff: part-base passed (54 min)
    signoff: top-build passed (108 min)
    signoff: part-final passed (51 min)
    signoff: signoff-part passed (52 min)
    SIGNOFF PASS mer_part: 31 passed; not applicable: rebuilt, levels, faults
    signoff: top-final passed (0 min)
    signoff: signoff-top passed (17 min)
    SIGNOFF PASS mer_top: 32 passed; not applicable: rebuilt, faults
    signoff: ir-shares passed (3 min)
    signoff: handoff-final passed (8 min)
    signoff: antenna-top passed (18 min)
    signoff: scan-final passed (9 min)
    signoff: spares-final passed (0 min)
    signoff: xsim-final passed (1 min)
    signoff: flat-timing passed (4 min)
    signoff: clock-report passed (2 min)
    signoff: part-correlation passed (1 min)
    signoff: part-margins passed (2 min)
    16 passed, 0 failed in 191 min

Both sign-offs passed the lock check against the locked limits beside the
clone, and the record check against ``runs/signoff.csv``. Their
``[frozen]`` check held the partition to release 1.1's final database and
the top to its own ``13_routed_eco.odb``. For its first 55 minutes the run
was held to eight of the fifteen cores, while the ECO stages of commit
``33521f0`` ran on the other seven (below), which made ``part-base`` and
the start of ``top-build`` slower than in release 1.1's run.

The ECO code of commit ``33521f0``
----------------------------------

Commit ``33521f0`` merges the ECO code that ``duplicates`` found written
twice: the spare mix of both levels into ``flow/lib/spare_mix.tcl``, and
the loading of a released database, the walk down a buffer tree, the
manhattan distance and the antenna rounds into procedures of
``flow/lib/eco_cells.tcl``. Before the release run, the changed stages ran
at 8 threads in a copy of the working build folder on that commit. The
functional ECO's patch, ``13_functional_eco.odb``, ``14_scan_eco.odb``,
``15_spares.odb`` and the top's ``14_spares.odb`` came out byte for byte
as those of runs r17, r19 and r20, with the same reports.

The release run's databases are those of the working build folder as
well. ``cmp`` finds these files identical to the working build folder's:

================== =========================================================
folder             files
================== =========================================================
``mer_part_base``  ``final.odb``, ``final.v``, ``final.def``, the abstract
                   and the slow and fast views (release 1.0, r13)
``mer_part_11``    ``13_functional_eco.odb``, ``final.odb``, ``final.v``,
                   ``final.def`` (release 1.1, r17)
``mer_part``       ``14_scan_eco.odb``, ``15_spares.odb``, ``final.odb``,
                   ``final.v``, ``final.def``, the abstract and the three
                   timing views, ``scan_chains.txt`` (r19)
``mer_top``        every stage database from ``9_global_route.odb`` to
                   ``14_spares.odb``, ``final.odb``, ``final.v``,
                   ``final.def`` (r20)
``handoff``        both levels' abstracts and timing views
================== =========================================================

The four GDS files and the partition's SPEF files differ only in their
dates. Both sign-offs' figures equal those of the working build folder's
sign-off runs in every field but the bench's simulation time. The top's
global route came out byte for byte this time, where run r20's record
found it to vary with thread scheduling.

Figures of the run
------------------

=================================== ===================== =====================
figure                              ``mer_part`` (r19)    ``mer_top`` (r20)
=================================== ===================== =====================
setup slack, slow (ns)              +0.285                +0.249
hold slack, fast (ns)               +0.063                +0.074
placed cells                        23,852                11,380
cell area (um2)                     438,765               284,971
die area (um2)                      829,544               4,388,235
static IR drop, workload            0.087%                0.0765%
power on the workload (mW)          18.43                 81.94
worst clock slew (ps)               125.5                 100.3
frozen figures                      400 added, 1          342 added, 183 nets
                                    removed, 9 resized,   rerouted
                                    8 moved, 354 nets
                                    rerouted
coverage, lines and branches        99.254%, 98.206%      99.185%, 98.403%
mutants, all and control            27 of 30, 20 of 20    28 of 30, 19 of 20
=================================== ===================== =====================

=========================== ===================================================
own check                   figure
=========================== ===================================================
``flat-timing``             setup +0.064 ns (func slow), hold +0.045 ns (fast)
``clock-report``            memories 0.738 ns ahead of the top's registers,
                            write setup margin 1.858 ns
``ir-shares``               VDD 0.089% + 0.077% = 0.166%
``part-correlation``        200 of 200 paths within 5% (release 1.0's stages)
``part-margins``            no failing endpoint in either mode
``scan-final``              8 chains of the partition in 2,352 cycles, 36 of
                            the top in 3,985, and no register off a chain
                            without its reason at either level
``spares-final``            21 clusters, farthest register 184.0 um (limit
                            220 um); 18 clusters, 230.8 um (limit 300 um)
``xsim-final``              0 of 6 controls unknown
``antenna-top``             0 violations over 31 rules
``handoff-final``           0 of 6 cases failed, on 494 arcs of the partition
                            and 880 of the top, each within 1 ps
=========================== ===================================================

Release verdicts
----------------

``signoff run --release`` ran on both levels in the same clone, the
partition's from 03:12, beside the release run's own sign-off of the
partition, and the top's from 03:58, after the release run's sign-off of
the top had passed, each with its own ``--out`` under
``build/signoff-release/``. Both reports carry ``release: true``::

    SIGNOFF PASS mer_part: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS mer_top: 32 passed; not applicable: rebuilt, faults

Both runs note that the kit's extra rule decks were not run, since each
level is a release of over 10,000 cells.

What failed or went unchecked
-----------------------------

* The extra rule decks did not run at either level, as above.
* The run was made once. It was not repeated on another machine or at
  another thread count.
* Releases 1.0 and 1.1 were not built again from their own commits. The
  flow of ``33521f0`` rebuilt both releases' partitions byte for byte, up
  to the dates in their GDS files, as part of this run.
