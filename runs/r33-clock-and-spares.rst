r33 to r36 The repaired layout closed
=====================================

Run r32 left the repaired layout of release 1.3's chain with two misses
besides its records: one ring-clock pin of the partition above the clock
slew limit, and one setup endpoint of the top's merge. Both came from the
clock wiring of late stages. r33 and r35 are ``make signoff THREADS=8
RELEASE=1`` on the two fixes, r36 is the same target from an empty folder,
and r34 is the derivative's next pass, ``make signoff-mer8 THREADS=4``, on
the same stages.

Runs
----

======= ========= ============================================================= ==============================
run     commit    what it ran                                                   how it ended
======= ========= ============================================================= ==============================
r33     e24206a   ``make signoff THREADS=8 RELEASE=1``, on r32's partition      16 steps passed, 3 failed, in
                  stages up to its detailed placement                           75 min
r34     6b427cc   ``make signoff-mer8 THREADS=4``, on r30's partition stages    10 steps passed, 6 failed, in
                  up to its detailed placement                                  95 min
r35     4a4cb1c   ``make signoff THREADS=8 RELEASE=1``, on r33's databases      16 steps passed, 3 failed, in
                                                                                33 min
r36     e094f56   ``make signoff THREADS=8 RELEASE=1`` from an empty folder     18 steps passed, 1 failed, in
                                                                                89 min
======= ========= ============================================================= ==============================

r33 started from ``e24206a`` and took ``6b427cc`` by a pull in its first
minutes, before it reached a spare stage, and r34 started from
``6b427cc``. Each folder held the earlier run's databases, and make, which
compares the content of every stage's inputs, started at the clock tree.
r35 started from a copy of r33's folder and rebuilt the top's spare stage
and everything after it. r36 started from a clean clone of ``e094f56``
with an empty folder, and took the records of ``19aeb14`` and ``eda1b4a``
by a pull before its first sign-off step; neither commit changes an input
of a stage.

The ring clock of the partition
-------------------------------

The ring domain has few registers, and the four stages of its reset
synchronizers (``u_ring_reset_sync`` and ``u_ring_node/u_core_reset_copy``)
sit beside the reset ports in the partition's south-west corner. The tree
builder clusters sinks within 60 um and hung each of the four on the
nearest ring leaf, 900 to 1,020 um away. In r32 the sign-off read::

    fail 157.3 ps (at most 150), u_ring_node/u_core_reset_copy/stage2$_DFF_PN0_/CLK; 1 of 3532 pins over

``e24206a`` gives each register that lies more than 600 um from its leaf
buffer ``sg13g2_buf_4`` repeaters at even steps on the line between them.
The partition's four registers got one each, and no other register of the
partition or of the top lies that far out (the top's farthest is 562 um
from its leaf). r33's sign-off reads::

    pass 91.477 ps (at most 150), u_ring_node/u_core_reset_copy/stage2$_DFF_PN0_/CLK; 0 of 3532 pins over

The merge path of the top
-------------------------

The top's spare stage hangs each cluster's clock buffer on the nearest
leaf with room. In r32 four clusters joined the leaf of
``u_merge/g_link[3].u_link/count[0]``, which had three loads, through up to
638 um of wire. Flat timing of ``12_fill`` and of the final database gives
the path to ``u_merge/write_data[25]`` as follows (slow corner)::

    12_fill   3  0.024  0.042  0.177  3.165 ^ clkbuf_leaf_28_clknet_core_top_regs/X
    final     7  0.190  0.160  0.254  3.242 ^ clkbuf_leaf_28_clknet_core_top_regs/X
    12_fill   6  0.123  0.408  0.659  3.825 ^ u_merge/g_link[3].u_link/count[0]$_DFF_PN0_/Q
    final     6  0.129  0.425  0.733  3.991 ^ u_merge/g_link[3].u_link/count[0]$_DFF_PN0_/Q

The launch came 0.09 ns later and the register's clock-to-output took
0.07 ns longer behind the slower edge, so the path fell from +0.142 ns to
-0.025 ns. ``6b427cc`` passes over a leaf whose registers start a path
with less than 0.5 ns of setup slack, timed on the stage's global routes.
In r33 that estimate read the leaf at 0.531 ns, flat timing of the
extraction reads it at 0.209 ns, and the four clusters joined it again; the
top met setup by 0.003 ns. ``4a4cb1c`` times the top's leaves on the
extraction of ``12_fill``, which the routed ECO changes only by its diodes.
On r33's databases the stage then reads the leaf of ``clknet_leaf_70`` at
0.595 ns, as flat timing does, and the four clusters move to a leaf at
2.285 ns. The partition has no extraction of its scan ECO's database and
keeps the estimate, on which its 21 clusters land on 21 leaves at 1.317 ns
or more.

Results
-------

In r33 and r35 the two sign-offs fail only on pending rows that the runs
closed (the partition's clock pin, the top's setup) and on the records,
whose excepted-endpoint counts moved with the repaired RTL (7,610 against
7,594 in the partition, 5,770 against 5,752 at the top). The top's
``levels`` fails with the partition. The third failed step is the
partition's correlation, whose two rows stand in ``signoff/pending``.
Every other step passed: flat timing, the clock report, both levels'
stage margins, scan, reset simulation, spare distances, IR shares, the
strict antenna deck, the ECO clock wiring and the hand-off views.

=============================== ================ ================ ================
figure                          r32              r33              r35
=============================== ================ ================ ================
partition setup, slow           +0.158 ns        +0.084 ns        +0.084 ns
partition hold                  +0.042 ns        +0.046 ns        +0.046 ns
partition worst clock pin slew  157.3 ps         91.5 ps          91.5 ps
top setup, slow                 -0.025 ns        +0.003 ns        +0.185 ns
top hold                        +0.069 ns        +0.059 ns        +0.071 ns
flat setup, func slow           -0.025 ns        +0.003 ns        +0.084 ns
flat hold, func fast            +0.048 ns        +0.050 ns        +0.050 ns
top's routed ECO flat query     +0.142 ns        +0.087 ns        +0.087 ns
=============================== ================ ================ ================

The partition's setup of r33 is lower than r32's because its clock stage
and everything after it were built again. Its worst path runs from
``u_channel0/u_baseline/y0[10]`` to the undershoot tracker's
``addend_carry[21]``, the path that r31 missed, at +0.084 ns.

r34, the derivative's second pass, built ``mer8_part`` and ``mer8_top``
from the repaired RTL with the current stages. ``mer8_part`` meets setup at
+0.019 ns and hold at +0.038 ns, every electrical limit and its stage
margins, where r26 missed setup by 0.294 ns. Its sign-off failed only on
the pending rows that it closed and on its record. ``mer8_top`` meets
setup at +0.182 ns, flat timing passes, and no clock pin exceeds the slew
limit. It still fails on the ring tap's copy (21 loads, 2.325 ns of slew
at its input), the ring ports' skew (2.311 ns against 1.2 ns), one memory
output's load (68.69 fF against 64 fF), the IR shares' workload pass, the
clock report's spare clusters and 20 violations of the strict antenna
deck. Each stands in ``signoff/pending`` with r34's figures.

``r35-mer_top-final.png`` shows r35's final top.

Records
-------

After r35 the rows that it closed were taken out of ``signoff/pending``
(``f7db439``), and each level's sign-off ran once more on r35's databases
with ``--record``, the partition first, since the top's ``levels`` reads
its verdict::

    SIGNOFF PASS mer_part: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS mer_top: 31 passed; not applicable: rebuilt, faults, record

The partition's record run was not a release run, so it also ran the kit's
extra rule decks, which passed. ``mer8_part`` was recorded in the same way
on r34's databases.

The release run
---------------

r36 built every level from its RTL and judged both with the release bars::

    SIGNOFF PASS mer_part: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS mer_top: 32 passed; not applicable: rebuilt, faults
    18 passed, 1 failed in 89 min

Its final databases of both levels are r35's byte for byte, and its
sign-off figures, flat timing and correlation are r35's. The failed step is
the partition's correlation (52.7% of 5,960 nets, 196 of 200 paths), whose
targets stand in ``signoff/pending``, so the repaired layout passes the
sign-off command and is not signed off. ``make decks-top`` then ran the
kit's extra rule decks on r36's top GDS, the partition taken as a black box
on its passed run::

    PASS  drc          3 of 3 items passed, 1619 s

What failed or was not checked
------------------------------

- The partition's correlation fails on its nets (52.7% of 5,960 within
  10%) and on four of its 200 paths, the ``scan_en`` crossings to the ring
  synchronizers' scan enables at 5.5% to 5.6%. Both stand in
  ``signoff/pending``.
- The leaf rule of the partition's spare stage rests on the global routes'
  estimate, which read the top's merge leaf 0.32 ns above its extraction.
  The partition's 21 clusters each hang on a leaf of their own within
  135.6 um, so the rule decided nothing there beyond moving one cluster off
  a leaf at 0.003 ns.
- Which endpoints the excepted-endpoint counts gained against release 1.3
  was not listed.
- r33 and r35 each shared the machine with r34, and the load reached 20
  on 15 cores for some minutes; no figure here depends on the load.
