Release 1.3
===========

Release 1.3 corrects the set-up that implementation and sign-off share: the
fast extraction at 0.88 of nominal, the kit's standard-cell Liberty read by
the sign-off at every corner, and the top's wire values measured on its
released routed database. Run r21 judged release 1.2's databases again on
that set-up, and no check failed, so the databases of release 1.3 are
release 1.2's (``r21-corrected-setup.rst``). The release run below built
them again from a clean checkout and gave the release verdicts of both
levels in the same pass.

The release run
---------------

``make signoff THREADS=8 RELEASE=1`` ran once, from a clean clone of commit
``96112d7`` placed beside the locked limits, with ``build/`` linked to an
empty folder and an environment of ``PATH``, ``PDK_ROOT``, ``PYTHON_EXE``
and an empty ``HOME`` alone. ``RELEASE=1`` runs both sign-offs with
``--release``, so that no second run of either level follows. The run
started at 10:22 and ended at 12:51, and no other run was on the machine
during it. Its lines were::

    signoff: part-base passed (38 min)
    signoff: top-build passed (84 min)
    signoff: part-final passed (40 min)
    signoff: signoff-part passed (26 min)
    SIGNOFF PASS mer_part: 31 passed; not applicable: rebuilt, levels, faults
    signoff: top-final passed (0 min)
    signoff: signoff-top passed (16 min)
    SIGNOFF PASS mer_top: 32 passed; not applicable: rebuilt, faults
    signoff: ir-shares passed (5 min)
    signoff: handoff-final passed (6 min)
    signoff: antenna-top passed (17 min)
    signoff: spef-check passed (0 min)
    signoff: scan-final passed (8 min)
    signoff: spares-final passed (0 min)
    signoff: xsim-final passed (1 min)
    signoff: flat-timing passed (4 min)
    signoff: clock-report passed (2 min)
    signoff: part-correlation passed (1 min)
    signoff: part-margins passed (1 min)
    signoff: top-margins passed (1 min)
    signoff: eco-clocks passed (2 min)
    19 passed, 0 failed in 149 min

``top-build`` ran beside ``part-final`` and ``signoff-part``, and the top's
sign-off beside the IR shares, the hand-off and the strict antenna deck,
with the other checks after them, as ``make signoff`` orders them. Both
reports carry ``release: true``. Both sign-offs passed the lock check
against the locked limits beside the clone and the record check against
``runs/signoff.csv``, 20 of 20 items at each level. The ``[frozen]`` check
held the partition to release 1.1's final database and the top to its own
``13_routed_eco.odb``. Each sign-off noted that the kit's extra rule decks
were not run, since each level is a release of over 10,000 cells. Run r21
ran them to their end on the same GDS files.

Release 1.2's run took 191 minutes, 55 of them on eight of the fifteen
cores. This run took 149 minutes. ``part-base`` took 38 minutes against 54,
``top-build`` 84 against 108, and the partition's sign-off 26 against 52.
``part-final`` took 40 minutes against 51, and it now also writes the
partition's views from the corrected extraction. The three checks that
release 1.3 adds took 3 minutes together.

The release run's databases
---------------------------

The run's databases are those of release 1.2 and of run r21. ``cmp`` finds
these files identical to the working build folder's, which holds the
databases that release 1.2's run built and run r21 judged:

================== =========================================================
folder             files
================== =========================================================
``mer_part_base``  every stage database but ``9_global_route.odb``,
                   ``final.odb``, ``final.v``, ``final.def``, the abstract
                   and the three timing views (release 1.0, r13)
``mer_part_11``    ``13_functional_eco.odb``, ``final.odb``, ``final.v``,
                   ``final.def`` (release 1.1, r17)
``mer_part``       ``14_scan_eco.odb``, ``15_spares.odb``, ``final.odb``,
                   ``final.v``, ``final.def``, the abstract and the three
                   timing views written from the corrected extraction,
                   ``scan_chains.txt`` (r19, r21)
``mer_top``        every stage database but ``9_global_route.odb``, from
                   ``2_scan_replace.odb`` to ``14_spares.odb``,
                   ``final.odb``, ``final.v``, ``final.def`` (r20)
``handoff``        both levels' abstracts and timing views (r21)
================== =========================================================

The five GDS files of the levels, the two of the hand-off and all 42 SPEF
files differ only in their dates. At both levels ``9_global_route.odb``
differs, and the detailed route after it and every stage after that are
byte for byte, as run r21's record found for the rebuild of the top's
clock script. Both sign-offs give the same 104 figures as run r21's, all
but the bench's simulation time.

Figures of the run
------------------

The figures are those of run r21, with the kit's Liberty at every corner
and the corrected fast extraction. Release 1.2's run, on the old set-up,
stands beside them.

=================================== ============================ ============================
figure                              ``mer_part``                 ``mer_top``
=================================== ============================ ============================
setup slack, slow (ns)              +0.081 (1.2: +0.285)         +0.064 (1.2: +0.249)
hold slack, fast (ns)               +0.042 (1.2: +0.063)         +0.051 (1.2: +0.074)
power on the workload (mW)          18.61 (1.2: 18.43)           82.70 (1.2: 81.94)
placed cells                        23,852                       11,380
cell area (um2)                     438,765                      284,971
record check                        20 of 20                     20 of 20
=================================== ============================ ============================

=========================== ===================================================
own check                   figure
=========================== ===================================================
``flat-timing``             setup +0.064 ns (func slow), hold +0.049 ns (func
                            fast); shift +4.859 ns and +0.049 ns
``clock-report``            core clock 2.140 to 3.326 ns over the die at the
                            slow corner and 0.923 to 1.358 ns at the fast
                            corner
``ir-shares``               VDD 0.089% + 0.077% = 0.166% on the workload;
                            1.350% + 0.551% = 1.901% with default activity,
                            not judged
``spef-check``              12 corner files of ``mer_part_base``,
                            ``mer_part`` and ``mer_top`` against their
                            nominal files
``part-correlation``        200 of 200 paths within 5%, whole nets 0.992
``part-margins``            no failing endpoint in either mode
``top-margins``             no failing endpoint in either mode
``eco-clocks``              largest arrival change +0.084 ns slow, +0.024 ns
                            fast, in the top's ``14_spares``
``scan-final``              8 chains of the partition in 2,352 cycles, 36 of
                            the top in 3,985, and no register off a chain
                            without its reason at either level
``spares-final``            21 clusters in the partition, 18 at the top
``xsim-final``              0 of 6 controls unknown
``antenna-top``             0 violations over 31 rules
``handoff-final``           0 of 6 cases failed, on 494 arcs of the partition
                            and 880 of the top, each within 1 ps
=========================== ===================================================

Earlier releases from their own commits
---------------------------------------

Each earlier release was built again after the release run, from its own
commit in a clone of its own, with ``THREADS=8`` and the release run's
environment. The builds ran side by side, two at a time, and their times
are not comparable with the release run's. Each build ran the targets of
its commit's ``make signoff`` that build the databases, and none of its
checks.

Release 1.0, commit ``d0e3e4f``, was built from an empty build folder by
``make part-final`` and then ``make top-final``: its partition from its
RTL in 45 minutes, and the top on it in 123 minutes, 47 of them in its
stage of scripted edits, as in run r16.

Releases 1.1 and 1.2 keep the Makefile's lists of input checksums, by
which a stage runs again when the content of its inputs differs from that
which built the database in the folder. Release 1.2, commit ``889f8bc``,
was built in a copy of the release run's build folder, and release 1.1,
commit ``740bb68``, in a copy of release 1.2's build, each by the same
targets as its release run, ``part-base``, then ``top-build`` beside
``part-final``, then ``top-final``. ``make`` then ran these stages again:

=========== ======================================================== =======
release     stages run again, and why                                minutes
=========== ======================================================== =======
1.2         the extractions and views of release 1.0's partition,     102
            since ``extract.tcl`` differs, and its repair stage,
            whose extraction was written anew; the extraction and
            views of release 1.2's partition; every stage of the top
            from scan replacement to its final database, since
            ``flow/mer_top/clock.tcl`` differs
1.1         release 1.1's partition from synthesis through the        18
            functional ECO to its GDS, extraction and views, since
            the ECO's scripts differ; the top's final database, its
            extraction and its GDS, with release 1.1's partition
            inside
=========== ======================================================== =======

The stages that did not run had inputs of the same content as those that
built the database in the folder, since release 1.3 changed neither their
scripts nor the stages ahead of them. Release 1.1's top had the same
inputs as release 1.2's, so that its stages up to ``13_routed_eco`` come
from release 1.2's build.

Each build was compared with ``cmp`` against the databases of its release:

=========== ============================== ==========================================
release     compared with                  result
=========== ============================== ==========================================
1.0         release 1.0's partition (r13)  every stage database, ``final.odb``,
            in the release run above, the  ``final.v``, ``final.def`` and the views
            top's stages up to fill (r15)  identical but ``9_global_route.odb``; GDS
            there, and the md5 of r16's    and SPEF up to their dates; the top's
            ``13_routed_eco.odb`` in run   stages from ``2_scan_replace.odb`` to
            record r18                     ``12_fill.odb`` identical, and
                                           ``13_routed_eco.odb`` and ``final.odb``
                                           of md5 ``220d601d``, r16's
1.1         release 1.1's run at           every database, netlist, DEF, view and
            ``9a3fbe4``                    ``scan_chains.txt`` identical but the two
                                           ``9_global_route.odb``; GDS and SPEF up to
                                           their dates
1.2         release 1.2's run at           every database, netlist, DEF, view and
            ``33521f0``                    ``scan_chains.txt`` identical but the
                                           top's ``9_global_route.odb``; GDS and SPEF
                                           up to their dates
=========== ============================== ==========================================

Release 1.2's build writes its partition's fast view from the extraction at
0.786 of nominal, as release 1.2 did, and so gives release 1.2's view and
not release 1.3's.

What failed or went unchecked
-----------------------------

* The run was made once. It was not repeated on another machine or at
  another thread count.
* The extra rule decks did not run in the release run, as above.
* ``9_global_route.odb`` is not repeatable byte for byte at either level.
* Release 1.0's top GDS was not compared, since no copy of r16's GDS is
  kept. Releases 1.1 and 1.2 were built in seeded folders, so their stages
  whose inputs were unchanged did not run again, as listed above.
* No check or sign-off ran on the rebuilt earlier releases.
