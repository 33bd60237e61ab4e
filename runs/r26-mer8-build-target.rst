r26 The derivative's build target from a clean checkout
=======================================================

``make signoff-mer8 THREADS=8`` ran once, from a clean clone of commit
``76236ff`` placed beside the locked limits, with ``build/`` linked to an
empty folder and an environment of ``PATH``, ``PDK_ROOT``, ``PYTHON_EXE``
and an empty ``HOME`` alone. It built ``mer8_part`` from its RTL to GDS and
views, then ``mer8_top`` on those views beside the partition's sign-off,
and then ran the top's sign-off and the project's checks on both levels.
No other flow or sign-off run was on the machine. Beside it ran formal
proofs and bench simulations of one or two processes, for the commits that
follow ``76236ff``, a bench sign-off at two jobs, and one picture of each
level.

Steps
-----

The run started at 23:39 and ended at 03:50, 251 minutes in all. Its lines were::

    signoff-mer8: mer8-part-final passed (81 min)
    signoff-mer8: mer8-top-final passed (74 min)
    signoff-mer8: mer8-signoff-part failed (116 min)
    SIGNOFF FAIL mer8_part (not signed off): 26 passed; failed: slack, electrical, record; not applicable: frozen, rebuilt, levels, goals, faults
    signoff-mer8: mer8-part-correlation failed (3 min)
    signoff-mer8: mer8-part-margins failed (4 min)
    signoff-mer8: mer8-signoff-top failed (32 min)
    SIGNOFF FAIL mer8_top (not signed off): 24 passed; failed: drc, lvs, levels, record; open: slack, clocks, electrical; not applicable: frozen, rebuilt, faults
    signoff-mer8: mer8-ir-shares failed (7 min)
    signoff-mer8: mer8-handoff failed (7 min)
    signoff-mer8: mer8-antenna-top passed (36 min)
    signoff-mer8: mer8-spef-check passed (0 min)
    signoff-mer8: mer8-scan-final passed (24 min)
    signoff-mer8: mer8-spares-final passed (1 min)
    signoff-mer8: mer8-xsim-final passed (2 min)
    signoff-mer8: mer8-flat-timing failed (0 min)
    signoff-mer8: mer8-clock-report failed (0 min)
    signoff-mer8: mer8-top-margins failed (1 min)
    7 passed, 9 failed in 251 min

=========================== ============ ========= ==========================================
step                        result       minutes   what it did
=========================== ============ ========= ==========================================
``mer8-part-final``           passed       81        partition from RTL to GDS, views, extraction
``mer8-top-final``            passed       74        top from RTL to GDS and extraction
``mer8-signoff-part``         failed       116       partition sign-off at four jobs
``mer8-part-correlation``     failed       3         partition's wire correlation
``mer8-part-margins``         failed       4         partition's stage margins
``mer8-signoff-top``          failed       32        top sign-off at eight jobs
``mer8-ir-shares``            failed       7         IR shares on the workload
``mer8-handoff``              failed       7         hand-off views and their check
``mer8-antenna-top``          passed       36        strict antenna deck on the top's GDS
``mer8-spef-check``           passed       0         corner files against nominal
``mer8-scan-final``           passed       24        scan shift and unchained registers
``mer8-spares-final``         passed       1         spare distance at both levels
``mer8-xsim-final``           passed       2         four-state reset simulation
``mer8-flat-timing``          failed       0         flat timing, both modes and corners
``mer8-clock-report``         failed       0         clock report, both corners
``mer8-top-margins``          failed       1         top's stage margins
=========================== ============ ========= ==========================================

The partition's flow took 81 minutes. The top's flow took 74 minutes beside
the partition's sign-off, which took 116 minutes at four jobs, and its
correlation and stage margins. The last phase ran three lanes side by side
and ended within 46 minutes: the top's sign-off (32 minutes at eight jobs,
its DRC and LVS taking the partition as a black box on the partition's
passed run), IR shares and hand-off in one, the strict antenna deck (36
minutes) in another, and the other checks in the third.

The partition
-------------

The run rebuilt r25's partition. Its ``10_detail_route.odb`` and
``final.odb`` equal r25's byte for byte, and its stage figures are r25's
(slow corner, the flow's own figures, ``scan_en`` with its flow budget)::

    detail_place: setup wns 0.000 ns, tns 0.000 ns, worst hold slack -0.547 ns (slow and fast corners)
    global_route: setup wns -1.073 ns, tns -416.580 ns, worst hold slack 0.050 ns (slow and fast corners)
    detail_route: setup wns -1.137 ns, tns -503.339 ns, worst hold slack 0.049 ns (slow and fast corners)
    extracted before repair: setup -0.9593055510375645

Global route ended without overflow and detailed route with no violation.
The sign-off failed on slack, electrical and record, and passed the other
26 checks, DRC with the kit's extra decks, LVS, gate-level simulation and
mutants among them::

    fail setup/func/slow_1p08V_125C: -0.29364 ns (at least 0), u_part/g_channel1.u_channel1/u_edge/echo_peak[2]$_DFF_PN0_/Q to u_part/g_channel1.u_channel1/u_echo_table/g_slot[0].u_slot_gate/u_cell/GATE; 11 of 13201 endpoints miss, by 1.437 ns in all
    fail slew/func/slow_1p08V_125C: 1 pins over; worst u_part/u_channel0/u_capture/u_memory/u_macro/A_ADDR[5] 0.6056 ns (at most 0.5952)
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_part/u_channel0/u_edge/u_walk_memory/u_macro/A_DOUT[8] 71 fF (at most 64)
    error run: runs/signoff.csv has no row for mer8_part: run once with --record, and commit it
    SIGNOFF FAIL mer8_part (not signed off): 26 passed; failed: slack, electrical, record

The eleven failing endpoints all start at channel 1's ``echo_peak``
registers in the edge unit and end at the slot clock gates of its echo
table. The launch is clocked at 3.17 ns, behind the edge unit's
``stage_c`` gate and two delay buffers that the tree's balancing put ahead
of it, and the gates at 2.44 ns, so the path of 6.0 ns loses 0.73 ns to
skew. The stage margins show where it went. Of the 23 endpoints that met a
stage margin and end below zero, 11 met the placement margin, where these
gates held 1.3 ns, and 6 each the tree's and the global route's, where the
partition's repair works with ``scan_en`` held. The repair after
extraction works on every path, and there the ``scan_en`` crossings
(-0.959 ns on the flow's budget) come first. Holding ``scan_en`` in that
repair too, as the tree and global-route stages do, is the next step.

Partition mutants, measured for the first time in a sign-off: 27 of 30
(90%) and 17 of 20 (85%) in control. Coverage 99.26% of lines and 98.24% of
branches. The correlation and stage margins repeat r25's figures:
capacitance within 10% on every layer (0.986 to 0.998) and over whole nets,
paths 0.5% within 5%, so ``make rc-correlation`` fails on the paths as in
r25; ``make stage-margins`` passes in the shift mode and fails in the
functional mode on the 23 endpoints above.

The top
-------

The top was placed on the run's own partition views, and global route
ended without overflow (Metal2 at 23%, Metal3 at 36%, Metal5 at 17%);
detailed route left no violation. The flow's figures at the slow corner
count ``scan_en`` on its budget. This run did not sort the failing
endpoints after the tree; in r24 about three fifths were ``scan_en``
paths and the rest ended in the report stream behind ``rpt_ready``::

    detail_place: setup wns -0.329 ns, tns -0.645 ns, worst hold slack -0.527 ns (slow and fast corners)
    clock_tree: setup wns -2.295 ns, tns -485.949 ns, worst hold slack 0.099 ns (slow and fast corners)
    global_route: setup wns -2.252 ns, tns -555.046 ns, worst hold slack 0.100 ns (slow and fast corners)
    detail_route: setup wns -2.258 ns, tns -554.786 ns, worst hold slack 0.100 ns (slow and fast corners)
    detail_route: 13227 cells, 324872 um2 of cells, 6573281 um2 of macros, utilization 87.8%

At placement the two failing endpoints are the ``scan_en`` pins of
``u_part2`` and ``u_part3``. The worst functional endpoint is the report
stream's ``capture1[11]`` at +0.141 ns, 0.009 ns under the placement
margin of 0.15 ns (DV-1). The tree puts ``clk_core`` at the partitions'
pins 1.521 to 1.526 ns after the port at the slow corner and 0.694 to
0.697 ns at the fast one, where the partitions' constraints take 1.2 ns,
and the report buffers lead the top's registers by 0.444 to 0.446 ns
(slow) and 0.210 to 0.216 ns (fast). The ring tap's balancing sets the
top's ring registers from 1.64 ns against the partitions' 3.77 ns, and its
delay buffers put the ring master at 6.5 ns.

The top's sign-off passed 24 checks. DRC and LVS pass on the top, with
the partition taken as a black box on its own passed DRC and LVS and the
report buffers as the kit's; they fail only because the pending rows of
r24 no longer match a miss and must go. The other misses::

    fail setup/func/slow_1p08V_125C: -0.013498 ns (at least 0), rpt_ready to u_stream/u_spare1_gate/u_cell/GATE; 1 of 5674 endpoints miss, by 0.0135 ns in all
    fail port_skew/func/slow_1p08V_125C/ring_clk: 2.7814 ns (at most 1.2), u_ring_master/frame_write$_DFFE_PN0P_/CLK at 6.515, mean 3.734; 35 of 35 port registers over
    fail slew/func/typ_1p20V_25C: 162.59 ps (at most 150), u_port1/shot_code[11]$_DFF_PN0_/CLK; 7 of 2606 pins over
    fail slew/func/slow_1p08V_125C: 1 pins over; worst clone_1_clkbuf_ring_top_tap/A 1.692 ns (at most 1)
    fail fanout/func/slow_1p08V_125C: 1 pins over; worst clone_1_clkbuf_ring_top_tap/X 21 (at most 8)
    fail mer8_part: build/signoff/mer8_part/report.json says FAIL
    error run: runs/signoff.csv has no row for mer8_top: run once with --record, and commit it

Power is 149 mW on the workload with each partition at its own 34.89 mW,
and the static drop 0.113% on VDD and 0.101% on VSS. Mutants 26 of 30
(86.7%) and 20 of 20, coverage 99.19% of lines and 98.42% of branches,
gate-level simulation from every start state.

The 6,144 Metal1 pin shapes off the 5 nm grid of r24 are gone. They lay in
the kit's memory layouts inside the partition: the bit-line drivers of
every memory hold Metal1 pin shapes 1 nm off the grid (the cell
``RM_IHPSG13_1P_BLDRV`` at x = 0.001 um, read from the kit's GDS), which a
check of the memory's own GDS never sees, since sign-off treats the kit's
memories as black boxes. In r24 the partition had no passed run beside
the top, so the top's DRC read the partition's layout whole, memories
included. In this run the partition's DRC and LVS passed first, and the
top took it as a black box.

The project's checks, after the build:

================================ ================================================================
check                            result
================================ ================================================================
strict antenna deck, top         0 violations over 31 rules, 36 minutes
scan shift, both levels          8 chains of the partition in 4,417 cycles and 36 chains of the top in 4,445 cycles, none failed
unchained registers              pass at both levels
spare distance                   partition 173.9 um (limit 220 um), top 265.2 um (limit 300 um)
four-state reset simulation      0 of 6 controls unknown
SPEF corner files                pass at both levels
stage margins, top               shift pass; functional fails on the one ``rpt_ready`` endpoint
IR shares                        partition 0.076% on VDD and 0.193% on VSS; the top's pass stops (below)
hand-off views                   written; the check stopped (below)
flat timing, clock report        stopped (below)
================================ ================================================================

Flat timing, the clock report and the hand-off check stopped on faults of
the project's checks, and the IR pass on a bound of its own:

* Flat timing and the clock report read each level's set-up for its
  memories, and ``flow/mer8_part/setup.tcl`` read its wire values through
  a variable that only flow sessions set. The set-up now skips them
  outside a flow session (``477ef88``).
* The hand-off check read the copied ``constraints/mer8_*.sdc``, which
  sourced the four-channel file from their own folder, where the hand-off
  has no copy of it. The derivative's constraints now stand alone
  (``477ef88``).
* The top's IR pass stops when more than 5% of the pins do not hold the
  workload's toggle density after it is applied. On this top 2,423 of
  42,586 pins (5.7%) do not, most of them output pins of the report
  buffers and partitions and the buffers they drive; release 1.3's top had
  4.9%. The cause is not found, and the item stands in ``signoff/pending``.

Checks run again after the fixes
--------------------------------

After ``477ef88``, flat timing, the clock report and the hand-off ran again
in the run's clone, on the run's databases, with the fixed files copied in;
the build did not run again. The top's wire correlation ran there too, on
the kit's values, since the top has no values of its own yet.

Flat timing, which gives DV-1 its figures on the routed die, took 9.5
minutes for its four sessions::

    flat func slow: setup WNS -0.294 TNS -5.736, hold WNS 0.000 TNS 0.000, FAIL (1 failures)
    flat func fast: setup WNS 2.340 TNS 0.000, hold WNS 0.007 TNS 0.000, PASS
    flat shift slow: setup WNS 0.568 TNS 0.000, hold WNS 0.000 TNS 0.000, PASS
    flat shift fast: setup WNS 4.917 TNS 0.000, hold WNS 0.007 TNS 0.000, PASS

The 36 failing endpoints at the slow corner are the partitions' own
echo-table gates above, in every copy. Across the levels, the report
buffers' inputs keep +1.888 ns (``A_MEN`` of ``u_buffer0``), ``rpt_ready``
+0.173 ns in setup and +0.079 ns in hold, and the partitions' registers
stand 0.125 to 0.142 ns before the top's on ``core_clk``. Hold is +0.007
ns at the fast corner in both modes.

The clock report fails on the spare clusters alone::

    clock report slow: core_clk 2.686 to 3.887 ns (skew 1.201) over 26886 pins, ring_clk 1.573 to 6.515 ns (skew 4.942) over 2194 pins, FAIL (47 failures)
    FAIL: spare cluster c41 of mer8_part in u_part0: spare registers on 2 clocks (core_clk ring_clk)
    FAIL: spare cluster c00 of mer8_top: no functional register of core_clk within 300.0 um

Each of the partition's 42 clusters holds spare registers on both clocks.
The spare registers are placed with the design, before the tree, and the
flow gives no cluster a clock of its own; this run did not trace which
step joined each register to its clock. Five of the top's clusters lie
more than 300 um from any register of ``core_clk``.

The hand-off wrote every view and passed its check on both levels in 17.5
minutes, each view within tolerance of the routed database's timing::

    handoff-check: mer8_part slow: PASS, 0 of 592 arcs out of tolerance (setup 0, hold 0, late 0), worst difference -1 ps
    handoff-check: mer8_top slow: PASS, 0 of 1264 arcs out of tolerance (setup 0, hold 0, late 0), worst difference -1 ps
    handoff-check: 0 of 6 cases failed

Its manifest marks the four constraint files as differing from those the
sign-off judged, which sourced the same commands from the four-channel
files.

The top's wire correlation on the kit's values, on run r26's
``10_detail_route.odb``::

    layer Metal2: mean ratio 1.137, spread 0.170, 39.9% of 4104 parts within 10%: FAIL
    layer Metal3: mean ratio 0.936, spread 0.254, 23.8% of 6027 parts within 10%: PASS
    layer Metal4: mean ratio 1.131, spread 0.276, 31.7% of 1562 parts within 10%: FAIL
    layer Metal5: mean ratio 0.470, spread 0.136, 1.0% of 1218 parts within 10%: FAIL
    nets: whole-net mean ratio 0.915, spread 0.258 (0.34 to 2.33), 32.0% of 6744 nets within 10%: PASS

Metal5's estimate is 0.47 of its extraction: the derived value is 0.189
fF/um, against the flow's 0.100 at the slow corner. Most of the top's
Metal5 runs as long horizontal wires side by side in the strip under the
report buffers (the picture below), and the run did not split its
capacitance into ground and coupling. That track use keeps the top off the
per-layer values, as Metal3 kept release 1.3's top. The top's values were
not written and no run was made with them.

Pictures
--------

.. image:: r26-mer8_part-final.png
   :width: 420

.. image:: r26-mer8_top-final.png
   :width: 620

Before and after
----------------

=================================== ============================= =============================
figure                              r24 (run 2, provisional       r26 (clean checkout, own
                                    views, r23's partition)       partition)
=================================== ============================= =============================
partition sign-off setup (slow)     +0.236 ns (r23)               -0.294 ns, 11 endpoints
partition verdict                   none at the stop              FAIL: slack, electrical, record
top flow setup at global route      -2.545 ns                     -2.252 ns
top sign-off setup (slow)           -0.059 ns                     -0.013 ns
ring_clk port skew (slow)           3.07 ns                       2.78 ns
ring master's clock (slow)          6.98 ns                       6.52 ns
top DRC                             6,144 Metal1 pins off grid    clean
top LVS                             stopped on the partition      clean
top verdict                         none at the stop              FAIL: levels, record, stale rows
=================================== ============================= =============================

What failed or went unchecked
-----------------------------

* Both levels miss setup and the clock and electrical limits listed
  above; each miss stands in ``signoff/pending`` with its figure. Neither
  level's figures are in ``runs/signoff.csv``.
* The partition's setup miss needs the repair after extraction to work
  with ``scan_en`` held, or the ``scan_en`` crossings off the flow's
  budget. Neither was tried in this run.
* The top's ring tap and report stream gates need a change of the top's
  clock tree; the partitions' source latency and the report buffers' lead
  in the constraints are still the four-channel figures.
* The top's IR pass stopped, and the top's wire values were measured on
  the kit's values only, not written or used in a run; the partition's
  path correlation fails on ``scan_en`` crossings alone.
* The spare clusters' clocks, which the clock report fails, were not
  traced.
* The run's three stopped checks ran again after ``477ef88`` on the run's
  databases, as above; the build itself did not run again.
* Beside the run, proofs and bench simulations of one or two processes ran
  in its first three hours, and a bench sign-off at two jobs in its last 75
  minutes, so the times are those of a machine nearly, not wholly, to
  itself.
