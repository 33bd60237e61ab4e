Run r21: release 1.2's databases on the corrected set-up
========================================================

Release 1.3 changes the set-up that implementation and sign-off share, and
not the design. Run r21 judges the databases of release 1.2 again on the
set-up of commit ``74e2430``: the partition's r19 and the top's r20, as the
release run of release 1.2 at commit ``33521f0`` rebuilt them. It ran in the
working build folder. No stage before the final databases was run again, and
the nominal and slow extractions of both final databases came out as release
1.2's, up to the date in their headers.

Causes and fixes
----------------

Three defects of the set-up had stood as open items since release 1.0.

The fast extraction. ``flow/lib/extract.tcl`` wrote the slow file after
``adjust_rc`` by 1.12 and the fast one after ``adjust_rc`` by 0.88 / 1.12,
as if the factors compounded. ``adjust_rc`` scales the extracted values each
time, so every fast file held 0.786 of nominal, where the sign-off's fast
extraction holds 0.88. The script now takes 0.88 against nominal. The
extractions that feed a released stage keep 0.786 by the Makefile's list
``RELEASED_EXTRACTIONS``, so that those stages rebuild byte for byte, and
each extraction's list of inputs names its factor. ``make spef-check``
holds every SPEF of each level to its nominal file on every net.

Two Liberty revisions. The flow, the partition's views and flat timing read
the kit's standard-cell Liberty, revision 0.1.4, whose input pins carry
capacitance ranges of real width. The sign-off read its own copy, revision
0.1.3, whose ranges have none. Both sign-off configurations now name the
kit's three files by ``[[corner]]`` entries with ``lib``. The limits are
unchanged, and the figures were recorded again with ``--record``.

The top's wire values. They were measured on r11's floorplan, with a strip
of about 348 um where the released strip is 204 um. They are now measured
on the top's released routed database into a file that no stage reads, and
judged there, together with the top's stage margins.

Report lines
------------

The sign-off of each level, ``signoff run signoff/LEVEL.toml --record``::

    figures: ... power_mw=18.607 period_ns=7.5 setup_slack_ns=0.081331 hold_slack_ns=0.041804 ...
    SIGNOFF PASS mer_part: 30 passed; not applicable: rebuilt, levels, faults, record
    figures: ... power_mw=82.701 period_ns=7.5 setup_slack_ns=0.064451 hold_slack_ns=0.050739 ...
    SIGNOFF PASS mer_top: 31 passed; not applicable: rebuilt, faults, record

Both levels then passed ``signoff run signoff/LEVEL.toml --release`` on the
same databases, with the project's row for the top's correlation in
``signoff/pending``::

    SIGNOFF PASS mer_part: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS mer_top: 32 passed; not applicable: rebuilt, faults

The worst paths at sign-off::

    setup/func/slow_1p08V_125C pass 0.081331 ns, u_channel0/u_baseline/y1[0]$_DFF_PN0_/Q to u_channel0/u_edge/u_divider1/operand_numerator[12]$_DFF_PN0_/D
    hold/func/fast_1p32V_m40C pass 0.041804 ns, u_channel0/u_capture/write_enable$_DFF_PN0_/Q to u_channel0/u_capture/u_memory/u_macro/A_ADDR[4]
    setup/func/slow_1p08V_125C pass 0.064451 ns, u_merge/g_link[3].u_link/count[0]$_DFF_PN0_/Q to u_merge/write_data[42]$_DFF_PN0_/D
    hold/func/fast_1p32V_m40C pass 0.050754 ns, u_port0/link_data[62]$_DFF_PN0_/Q to u_merge/g_link[0].u_link/entry_data[1][62]$_DFF_PN0_/D

Flat timing and the SPEF check::

    flat func slow: setup WNS 0.064 TNS 0.000, hold WNS 0.201 TNS 0.000, PASS
    flat func fast: setup WNS 2.468 TNS 0.000, hold WNS 0.049 TNS 0.000, PASS
    final fast corrected factor 0.8800 nets 23407 worst *12844 ratio 0.88001: PASS
    spef-ratio mer_part_base: PASS, 4 corner files against their nominal files in build/mer_part_base

Results
-------

No check of either level failed on the corrected set-up, so no ECO stage was
added and the databases of release 1.3 are release 1.2's byte for byte. The
records predicted the top's sign-off at about flat timing's +0.06 ns of setup
and about +0.05 ns of hold on ``entry_data[1][62]``, and the run gives
+0.064 ns and +0.051 ns there.

========================================= ==================== ====================
figure                                    release 1.2, old     release 1.3 (r21)
                                          set-up
========================================= ==================== ====================
``mer_part`` setup, slow (sign-off)       +0.285 ns            +0.081 ns
``mer_part`` hold, fast (sign-off)        +0.063 ns            +0.042 ns
``mer_part`` power (sign-off)             18.43 mW             18.61 mW
``mer_top`` setup, slow (sign-off)        +0.249 ns            +0.064 ns
``mer_top`` hold, fast (sign-off)         +0.074 ns            +0.051 ns
``mer_top`` power (sign-off)              81.94 mW             82.70 mW
flat setup, slow                          +0.064 ns            +0.064 ns
flat hold, fast                           +0.045 ns            +0.049 ns
core clock over the die, fast corner      0.899 to 1.313 ns    0.923 to 1.358 ns
repair stage's worst hold, ``mer_part``   +0.039 ns            +0.042 ns
repair stage's worst hold, ``mer_top``    +0.065 ns            +0.051 ns
IR drop of both levels on VDD, default    2.125%               1.901%
activity, not judged
========================================= ==================== ====================

The sign-off's setup moved most. The kit's revision raises each late stage's
load by the upper end of its pins' capacitance ranges, as the flow notes
give it under Delay calculation against the sign-off, and the partition's
worst path, through the divider of the edge timer, has many stages that
drive gate pins. The hold figures moved with the fast extraction and the
lower ends of the ranges. The repair stage's hold and the top's worst hold
path are given under Fast-corner extraction in the flow notes. The
power rose by 0.18 mW a partition on the kit's typical Liberty, and the
top's sign-off counts each partition at its own run's power. The IR
figure moved with the order fix of ``make ir-shares``, whose two passes now
run in sessions of their own, and the judged drop on the workload is
unchanged at 0.166% on VDD.

Extra rule decks
----------------

The kit's six extra rule decks ran to their end on each level's final GDS,
the partition's within its sign-off run and the top's by a run of their own
with the same files, the drc check alone and a patience of 40, which
``make decks-top`` now runs from ``signoff/mer_top.decks.toml``. The top's
run checks the partitions as black boxes, since the partition's own run
passed on the same GDS, and took 5,431 s in all. Times are wall times on a
machine shared with other runs. No rule was broken at either level.

=============================================== ==================== ====================
deck, by the rules it holds                     ``mer_part``         ``mer_top``
=============================================== ==================== ====================
devices, wells, seal ring, pads (``extra0``)    1,638 s, clean       5,098 s, clean
latch-up ``LU.a`` (``extra1``)                  680 s, clean         718 s, clean
latch-up ``LU.d`` (``extra2``)                  1,109 s, clean       899 s, clean
latch-up ``LU.d1`` (``extra3``)                 859 s, clean         1,278 s, clean
latch-up ``LU.c``, ``LU.c1`` (``extra4``)       1,286 s, clean       5,088 s, clean
slots and fill (``extra5``)                     361 s, clean         759 s, clean
=============================================== ==================== ====================

Unchecked and open
------------------

* The top's 200 worst paths are not within 5% of extraction: 54.5% with
  values fit on its released routed database and 83.0% at best after three
  attempts, which stand under Wire capacitance of the top in the flow notes.
  The item stands in ``signoff/pending``.
* The release run of release 1.3 was not made in this run. Releases 1.0,
  1.1 and 1.2 were not built again from their commits.
* ``9_global_route.odb`` is not repeatable byte for byte. The top's
  ``flow/mer_top/clock.tcl`` now has one loop of delay buffers, in
  ``delay_clock_buffer``, where two procedures repeated it. A rebuild of the
  top with it, at 8 threads from ``2_scan_replace`` to ``13_routed_eco`` in
  a copy of the working build folder, gave every stage database as release
  1.2's byte for byte but ``9_global_route.odb``. There two bytes of the
  global router's stored gcell data differ, while its guides, its DEF, its
  log and its timing report are identical, and ``10_detail_route.odb`` and
  every stage after it are byte for byte. The two builds of release 1.0's
  partition in the working folder and in release 1.2's run also hold two
  different ``9_global_route.odb`` files and one ``10_detail_route.odb``.
* The ECO clock-wiring report, the spare clusters' clock arrivals and the
  IR order fix are read on these databases and recorded in the flow notes,
  the integration notes and the README. The reset, scan and spare checks
  read nothing that the set-up changed and were not run again.
