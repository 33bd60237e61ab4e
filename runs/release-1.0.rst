Release 1.0
===========

Release 1.0 is commit ``d0e3e4f``. Its databases are the
partition of run r13 and the top of run r16, both built with 8 threads.

The release run
---------------

``make signoff THREADS=8`` ran from a clean clone of the commit, with an
empty environment besides ``PATH``, ``PDK_ROOT`` and ``PYTHON_EXE``, and
with ``build/`` linked to the build folder of r13 and r16. No flow stage
was run again, since every stage's inputs had the content that built it.
Its lines were::

    signoff: part-final passed
    signoff: top-final passed
    signoff: signoff-part passed
    SIGNOFF PASS mer_part: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    signoff: signoff-top passed
    SIGNOFF PASS mer_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
    signoff: scan-final passed
    signoff: xsim-final passed
    signoff: flat-timing passed
    signoff: clock-report passed
    signoff: ir-shares passed
    signoff: rc-correlation passed
    signoff: stage-margins passed
    signoff: antenna-top passed
    12 passed, 0 failed

The lock check is not applicable in a clone without the locked limits
beside it. In the working checkout of the same commit the top's sign-off
passed it with 2 of 2 items. The sign-off's record check compared each
level's figures with ``runs/signoff.csv`` and passed at both levels.

Figures of the run
------------------

=================================== ===================== =====================
figure                              ``mer_part``          ``mer_top``
=================================== ===================== =====================
setup slack, slow (ns)              +0.248                +0.152
hold slack, fast (ns)               +0.062                +0.075
placed cells                        23,404                11,038
cell area (um2)                     431,925               279,857
die area (um2)                      829,544               4,388,235
static IR drop, workload            0.087%                0.075%
power on the workload (mW)          18.07                 80.20
worst clock slew (ps)               124.3                 96.9
=================================== ===================== =====================

=========================== ===================================================
own check                   figure
=========================== ===================================================
``flat-timing``             setup +0.021 ns (func slow), hold +0.046 ns (fast)
``clock-report``            memories 0.736 ns ahead of the top's registers,
                            write setup margin 1.860 ns
``ir-shares``               VDD 0.089% + 0.075% = 0.164%
``rc-correlation``          partition: layers 0.987 to 1.015, whole nets 0.992,
                            200 of 200 paths within 5%
``stage-margins``           partition: no failing endpoint in either mode
``scan-final``              8 chains of the partition, 36 of the top
``xsim-final``              0 of 6 controls unknown
``antenna-top``             0 violations over 31 rules
=========================== ===================================================

Release verdicts
----------------

``signoff run signoff/LEVEL.toml --release --out build/signoff-release/LEVEL``
ran on the same clone, at 4 jobs each::

    SIGNOFF PASS mer_part: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS mer_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

Each release run printed that the kit's extra rules were not run,
since each level is a release of over 10,000 cells, and that density was not
checked. Both reports carry ``release: true``.

``make handoff`` then wrote the views of both levels from these databases
and from the sign-off runs of the release, and ``make handoff-check`` failed
0 of 6 cases, on 494 arcs of the partition and 880 of the top, each within
1 ps of extracted timing.

Continuous integration on a clean clone of the commit, with an empty
``HOME``, passed 8 of 8 steps.
