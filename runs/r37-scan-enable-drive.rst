r37 and r38 The scan enable's drive and the path correlation
============================================================

On the layout of the repaired RTL the partition missed the path-delay
target of the correlation, which release 1.3's partition met: 196 of its
200 worst setup paths lay within 5% of the slow extraction (runs r33, r35
and r36). The four outside run from ``scan_en`` to the scan enables of the
ring domain's reset synchronizers. Placement now sizes the buffers of
``scan_en``'s tree by the wire that they drive (``5ba99b0``). r37 is the
release chain on that commit, ``make signoff THREADS=8 RELEASE=1`` from an
empty folder, and r38 is the derivative's pass, ``make signoff-mer8
THREADS=6``, from another.

Runs
----

======= =========== ==================================================== ==========================
run     commit      what it ran                                          how it ended
======= =========== ==================================================== ==========================
trial A uncommitted the partition's stages 7 to 10 and the correlation,  paths 200 of 200, ratios
                    on a copy of r36's stages 1 to 6, with ``scan_en``   1.016 to 1.047
                    given a tree of its own at placement, 6 threads
trial B uncommitted the same with the sizing of this record, 6 threads   paths 200 of 200, ratios
                                                                         0.983 to 1.031
r37     ``5ba99b0`` ``make signoff THREADS=8 RELEASE=1`` from an empty   17 steps passed, 2 failed,
                    folder                                               in 75 min
r38     ``5ba99b0`` ``make signoff-mer8 THREADS=6`` from an empty folder 10 steps passed, 6 failed,
                                                                         in 140 min
======= =========== ==================================================== ==========================

Trial B ran the code of ``5ba99b0`` with other comments and one other
variable name, and r37's placement database is trial B's byte for byte.
Its global route differs by the thread count, and its correlation report
gives the same figures.

Cause
-----

The path report of r36's partition on the global-route estimate, and then
on the slow extraction, for one of the four (``make rc-correlation`` judges
the data path from the port to the pin)::

    estimate    0.0212  0.0574  0.0289   scan_en (in)
                0.1394  0.0739  0.1432   input630/X (sg13g2_buf_16)
                0.1204  0.2049  0.2898   fanout2415/X (sg13g2_buf_4)
                0.0532  0.1089  0.2848   fanout2325/X (sg13g2_buf_4)
                0.0561  0.1107  0.2403   fanout2321/X (sg13g2_buf_4)
                                7.1176   u_ring_reset_sync/stage2$_DFF_PN0_/SCE
    extraction  0.0193  0.0548  0.0263   scan_en (in)
                0.1267  0.0689  0.1387   input630/X (sg13g2_buf_16)
                0.1080  0.1858  0.2720   fanout2415/X (sg13g2_buf_4)
                0.0446  0.0959  0.2649   fanout2325/X (sg13g2_buf_4)
                0.0538  0.1063  0.2307   fanout2321/X (sg13g2_buf_4)
                                7.0420   u_ring_reset_sync/stage2$_DFF_PN0_/SCE

The columns are load (pF), slew and delay (ns). The synchronizers lie
within 100 um of the ``scan_en`` port, but repair had hung them at the
fourth level of a tree whose upper buffers also feed the west half of the
partition. The nets of that tree were 173 to 872 um long, and the
estimate of their wire ran 10% to 26% above extraction:

========== ====== =========== ============= =============== =====
driver     cell   routed (um) estimate (fF) extraction (fF) ratio
========== ====== =========== ============= =============== =====
input630   buf_16 872         101.02        88.40           1.143
fanout2415 buf_4  751         105.16        92.78           1.133
fanout2325 buf_4  269         41.00         32.44           1.264
fanout2321 buf_4  173         24.75         22.44           1.103
========== ====== =========== ============= =============== =====

Behind a buffer of drive four, the surplus became 10 to 19 ps a stage, 53
ps on a data path of 0.95 ns. The crossings to the ring node's banks leave
the same port buffer through buffers that timing repair had sized to
``sg13g2_buf_16``, and lay within 3%. Net ratios like these lie within the
partition's usual spread, 0.52 to 1.78 in r36, which keeps the net target
out of reach with one value per layer (``signoff/pending``). The mend
therefore takes the error out of the delay instead: a stage whose delay
rests on a strong driver carries little of its wire's error.

Fix
---

After electrical repair at placement, each buffer of ``scan_en``'s tree
that drives 150 um or more, by the half-perimeter of its net, takes
``sg13g2_buf_8``, and 400 um or more ``sg13g2_buf_16``. At r37's placement
43 of 627 buffers were sized, and 41 of 1,120 in r38's derivative
partition, which reads the same set-up.

Trial A built ``scan_en`` a tree of its own instead, as the top builds its
test controls (leaves of eight within 150 um, repeaters every 400 um). It
met the target too, but its 200 worst paths read 1.6% to 4.7% long, the
worst within 0.3% of the limit, and the tree was not kept.

Results
-------

r37's correlation report reads::

    paths: 200 worst setup paths of the global-route estimate against build/mer_part_base/10_detail_route_slow.spef, data path delay mean ratio 1.011, spread 0.009 (0.983 to 1.031), 100.0% within 5%, judged on every path: PASS
    nets: 53.1% of 5969 nets within 10%, 2799 outside, whole-net mean ratio 0.991, spread 0.144 (0.53 to 1.64), judged on every net: FAIL

The four crossings are no longer among the 200 worst, so they were timed
apart, on the same database and extraction:

====================================================== ============= =============== =====
endpoint                                               estimate (ns) extraction (ns) ratio
====================================================== ============= =============== =====
``u_ring_reset_sync/stage1$_DFF_PN0_/SCE``             0.954         0.934           1.022
``u_ring_reset_sync/stage2$_DFF_PN0_/SCE``             0.956         0.936           1.022
``u_ring_node/u_core_reset_copy/stage1$_DFF_PN0_/SCE`` 0.962         0.942           1.022
``u_ring_node/u_core_reset_copy/stage2$_DFF_PN0_/SCE`` 0.963         0.942           1.022
====================================================== ============= =============== =====

======================================== ===================== =====================
figure                                   r36                   r37
======================================== ===================== =====================
partition paths within 5%                196 of 200            200 of 200
partition path ratios                    0.997 to 1.056        0.983 to 1.031
partition mean path ratio                1.010                 1.011
the four synchronizer crossings          1.055 to 1.056        1.022
partition nets within 10%                52.7% of 5,960        53.1% of 5,969
partition setup, hold at sign-off        +0.084, +0.046 ns     +0.104, +0.044 ns
top setup, hold at sign-off              +0.185, +0.071 ns     +0.024, +0.072 ns
flat setup, hold                         +0.084, +0.050 ns     +0.024, +0.049 ns
======================================== ===================== =====================

The runs that recorded r37's figures with ``--record`` (``2d58e17``) give
SIGNOFF PASS at both levels, with 30 and 31 checks passed. After a pull of
those records, ``make signoff-part`` and ``make signoff-top`` with
``RELEASE=1`` on r37's databases give SIGNOFF PASS with 31 and 32.

The top is built again on the partition's new views and lands closer: its
worst setup path, ``u_merge/g_link[3].u_link/count[0]`` to
``u_merge/write_data[25]``, reads +0.025 ns in the routed ECO's flat timing
of the fill stage, before any spare cell, and +0.024 ns at sign-off.

The derivative
--------------

In r38 the derivative's partition gives 200 of 200 paths within 5%, all of
them ``scan_en`` crossings into the ring node, as in r34. Their worst path
is built of ``sg13g2_buf_16`` stages alone, and its error lies on the long
nets of those strong buffers, which the sizing does not change. The mean
ratio rose from 1.007 to 1.032 with the new layout; which of its paths
moved, and why, was not looked into::

    paths: 200 worst setup paths of the global-route estimate against build/mer8_part/10_detail_route_slow.spef, data path delay mean ratio 1.032, spread 0.007 (1.019 to 1.044), 100.0% within 5%, judged on every path: PASS

======================================== ===================== =====================
figure                                   r34                   r38
======================================== ===================== =====================
``mer8_part`` path ratios                0.995 to 1.048        1.019 to 1.044
``mer8_part`` mean path ratio            1.007                 1.032
``mer8_part`` nets within 10%            49.8% of 11,302       50.0% of 11,292
``mer8_part`` setup, hold at sign-off    +0.019, +0.038 ns     +0.096, +0.035 ns
``mer8_top`` setup, hold at sign-off     +0.182, +0.029 ns     +0.182, +0.020 ns
ring clock port skew at the top          2.311 ns              2.239 ns
strict antenna violations at the top     20                    16
flat hold, slow corner                   met                   -0.018 ns
======================================== ===================== =====================

``mer8_part`` gives SIGNOFF PASS with 29 checks passed, and with 28 in the
run that recorded its figures with ``--record`` (``c3d393f``). The top fails on
the rows that ``signoff/pending`` holds for it, with r38's figures, and on
the row ``mer8_top:levels``, which nothing failed under any more and which
went. Flat timing misses hold on three of the top's port registers,
``u_port1/link_data[57]``, ``[7]`` and ``[55]``, fed by the second
partition's report port; that miss is new in r38 and stands in
``signoff/pending``.

What failed or went unchecked
-----------------------------

* r37's two failed steps are the top's sign-off, on its record alone
  (setup +0.024 ns against the recorded +0.185 ns), and the partition's
  correlation, on the net target that ``signoff/pending`` holds.
* The first ``make decks-top`` on r37's GDS ran while the partition's
  record run was rewriting its sign-off folder. With no passed partition
  beside it, the deck read the partition's memories inside and failed on
  3,072 markers of ``metal1_pin_Offgrid`` in the partitions' memory
  corners, the off-grid memory pins of run r24. Run again beside the partition's passed release run, it
  passes 862 rules in 31 minutes, with the partition as a black box.
* The tree of trial A is not in the repository, and its figures rest on
  that one trial.
* r38's six failed steps are the partition's correlation (nets), the top's
  sign-off, IR shares, strict antenna deck and clock report, each on its
  pending row, and flat timing on the new hold miss, whose cause was not
  looked into.
* The derivative's partition holds its 200 worst paths 0.6% inside the
  limit; the error of strong buffers on long nets is not mended.
