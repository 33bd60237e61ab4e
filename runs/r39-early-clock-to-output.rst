r39 and r40 Early clock-to-output arcs in the partitions' views
===============================================================

In the derivative's third pass (run r38) flat timing missed hold by
0.018 ns at the slow corner on three of ``mer8_top``'s port registers,
``u_port1/link_data[57]``, ``[7]`` and ``[55]``, behind the second
partition's report port, while the top's own sign-off on the partition's
timing views read +0.020 ns on the same paths. The views now carry the
earliest clock to output of each output beside the latest (``6ab1994``).
r39 is the release chain on that commit, ``make signoff THREADS=8
RELEASE=1`` on a copy of r37's build folder, and r40 is the derivative's
fourth pass, ``make signoff-mer8 THREADS=6`` on a copy of r38's. r41 is
the release chain again on a copy of r39's folder, after the four-channel
top's stages took the views among their inputs (``efb2aa9``). Each flow
redoes the stages whose inputs changed and keeps the others.

Runs
----

===== =========== ================================================ ===========================
run   commit      what it ran                                      how it ended
===== =========== ================================================ ===========================
r39   ``6ab1994`` ``make signoff THREADS=8 RELEASE=1``, clean      18 steps passed, 1 failed,
                  clone, on a copy of r37's folder                 in 43 min
r40   ``6ab1994`` ``make signoff-mer8 THREADS=6``, clean clone, on 12 steps passed, 4 failed,
                  a copy of r38's folder                           in 108 min
r41   ``efb2aa9`` ``make signoff THREADS=8 RELEASE=1``, clean      18 steps passed, 1 failed,
                  clone, on a copy of r39's folder                 in 58 min
===== =========== ================================================ ===========================

Both partitions keep their databases. The views are written again, and
the hand-off views with them. Every stage of ``mer8_top`` takes the views
among its inputs, so r40 built the derivative's top again from scan
replacement on. ``mer_top``'s stages read the views as well but listed
them only at scan replacement, which gives the same database on them, so
r39 kept r37's layout where an empty folder would have built the top
again. With the views among their inputs, r41 built the four-channel top
again from its floorplan on. Its hold repair inserted the same 493 and 28
buffers as r37's, and its final DEF and GDS are r37's byte for byte.

Cause
-----

The failing path on r38's databases, first on the views, then flat, from
the top's leaf buffer at the partition's clock pin (the columns are load in
pF, slew and delay in ns, and time)::

    views  0.106  0.061  0.112  1.577 ^ clkbuf_core_leg_1_1/X (sg13g2_buf_16)
                  0.062  0.007  1.584 ^ u_part1/clk_core (mer8_part)
           0.022  0.049  2.120  3.704 v u_part1/rpt_data[57] (mer8_part)
                  0.049  0.001  3.705 v u_port1/link_data[57]$_DFF_PN0_/D
    flat   0.102  0.056  0.105  1.570 ^ clkbuf_core_leg_1_1/X (sg13g2_buf_16)
                  ...           3.214 ^ u_part1/u_part/u_report_port/rpt_data[57]$_DFF_PN0_/CLK
           0.009  0.073  0.313  3.527 v .../rpt_data[57]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
           0.022  0.050  0.137  3.665 v u_part1/output13142/X (sg13g2_buf_4)
                  0.050  0.002  3.667 v u_port1/link_data[57]$_DFF_PN0_/D

The capture side is the same in both (3.685 ns required), so the 38 ps lie
in the partition's clock to output: 2.120 ns on the view against 2.083 ns
flat from the same pin. ``write_timing_model`` gives each output one
delay, that of its latest path without derate, and the top scales it by
0.95 for hold. Timed alone in the session that writes its slow view,
without derate, the partition reaches ``rpt_data[57]`` at 3.449 ns late
and 3.385 ns early when rising, and at 3.423 ns and 3.359 ns when falling.
The early tree and the early cells are 64 ps faster than the late ones
before any derate, and the view keeps only the late figure.

The partition's source latency of 1.2 ns is not behind the gap.
``write_timing_model`` sets clock insertion aside: the view's late rising
arc at the port's modelled load, 2.249 ns, is the late arrival less
1.2 ns exactly. The port budgets count from the mean arrival at the
partition's registers, where the latency cancels too.

The same gap stood in the four-channel views, where the top's margins hid
it: the top's sign-off read hold through the partitions' report outputs
40 ps (slow) and 28 ps (fast) better than flat timing.

Fix
---

Each clock-to-output group of a view gets two groups beside it, one a
transition, whose tables are the late ones less the late-to-early arrival
difference that the writing session measures without derate before it
annotates the derate. OpenSTA keeps only one of two groups with the same
arcs, which a trial on r38's slow view showed: a shifted copy of
``rpt_data[57]``'s group changed nothing, and split by transition it gave
the flat figure, 2.083 ns. ``make handoff-check`` now judges the early
clock to output at 20 ps.

The log of each view gives the shift::

    timing model: 93 clock-to-output groups with early arcs, 27.0 to 68.9 ps earlier   (mer8_part, slow)
    timing model: 93 clock-to-output groups with early arcs, 18.3 to 40.1 ps earlier   (mer8_part, fast)
    timing model: 92 clock-to-output groups with early arcs, 25.5 to 58.0 ps earlier   (mer_part, slow)
    timing model: 92 clock-to-output groups with early arcs, 17.3 to 35.8 ps earlier   (mer_part, fast)

Results
-------

On r37's views, with the check as it now stands, ``make handoff-check``
fails 184 of 678 arcs at the slow corner, all of them early clock to
output::

    handoff-check: mer_part slow: FAIL, 184 of 678 arcs out of tolerance (setup 0, hold 0, late 0, early 184), worst difference +55 ps (early scan_out[6] core_clk rise at scan_out[6])

r39's hand-off step passes all six cases::

    handoff-check: mer_part slow: PASS, 0 of 678 arcs out of tolerance (setup 0, hold 0, late 0, early 0), worst difference -1 ps (late rpt_data[62] core_clk rise at rpt_data[62])
    handoff-check: mer_top slow: PASS, 0 of 1134 arcs out of tolerance (setup 0, hold 0, late 0, early 0), worst difference -1 ps (late scan_out[2] core_clk rise at scan_out[2])

Before the runs, r38's top was timed on the new views and then flat,
through every partition pin, in both modes at both corners. The largest
amount by which the views read hold better than flat timing fell from
+45 ps to +10 ps at the slow corner and from +33 ps to -4 ps at the fast
corner. The table of the integration notes (Partition views) gives it by
pin group for both tops. ``u_port1/link_data[57]`` then reads -0.040 ns on
the views against -0.018 ns flat.

========================================= ===================== =====================
figure                                    r37                   r39
========================================= ===================== =====================
``mer_part`` sign-off setup, hold         +0.104, +0.044 ns     +0.104, +0.044 ns
``mer_top`` sign-off setup, hold          +0.024, +0.072 ns     +0.024, +0.072 ns
``mer_top`` worst hold from a partition   +0.247 ns (slow),     +0.198 ns (slow),
output, on the views                      +0.155 ns (fast)      +0.125 ns (fast)
flat setup, hold                          +0.024, +0.049 ns     +0.024, +0.049 ns
hand-off cases passed                     6 of 6, early not     6 of 6
                                          judged
========================================= ===================== =====================

r39's and r41's sign-off steps give SIGNOFF PASS at both levels with the
release bars, with 31 checks passed at the partition and 32 at the top,
and the top's record still matches. The failed step of each is the
partition's correlation, on the net target that ``signoff/pending`` holds.
r41's flat timing, hand-off check and strict antenna deck (0 violations)
give the same results as r39's.

The derivative
--------------

r40 builds ``mer8_top`` again on the new views. Its hold repair inserted
1,324 hold buffers against r38's 1,280, and the final netlist holds 44
more. Flat timing passes in both modes at both corners::

    flat func slow: setup WNS 0.096 TNS 0.000, hold WNS 0.218 TNS 0.000, PASS
    flat func fast: setup WNS 2.379 TNS 0.000, hold WNS 0.024 TNS 0.000, PASS
    flat shift slow: setup WNS 0.651 TNS 0.000, hold WNS 0.218 TNS 0.000, PASS
    flat shift fast: setup WNS 4.934 TNS 0.000, hold WNS 0.024 TNS 0.000, PASS

========================================= ===================== =====================
figure                                    r38                   r40
========================================= ===================== =====================
``mer8_part`` sign-off setup, hold        +0.096, +0.035 ns     +0.096, +0.035 ns
``mer8_part`` paths within 5%             200 of 200            200 of 200
``mer8_top`` sign-off setup, hold         +0.182, +0.020 ns     +0.225, +0.024 ns
flat hold, slow corner                    -0.018 ns             +0.218 ns
flat hold, fast corner                    +0.022 ns             +0.024 ns
flat setup, slow corner                   +0.096 ns             +0.096 ns
ring tap copy, slew at its input (slow)   2.251 ns              1.988 ns
ring clock port skew, slow corner         2.239 ns              2.321 ns
ring clock port skew, typical corner      within 1.2 ns         1.209 ns
strict antenna violations at the top      16                    18
pins off the workload's toggle density    2,387 of 42,680       2,485 of 42,794
                                          (5.6%)                (5.8%)
clock report failures                     47                    47
========================================= ===================== =====================

``mer8_part`` gives SIGNOFF PASS with 29 checks passed, as in r38. The top
gives SIGNOFF OPEN: it fails only on the rows that ``signoff/pending``
holds for it, now with r40's figures, and the row for flat timing went.
The picture of the top is ``runs/r40-mer8_top-final.png``.

Timed pin by pin as before, on r40's databases and views, hold through a
partition pin reads at most 8 ps better on the views than flat at the slow
corner (``u_part3/ring_out_data[7]``) and 3 ps worse or more at the fast
corner. ``u_part1/rpt_data[57]`` now leaves 0.624 ns of hold flat and
0.602 ns on the views.

Three of those figures read worse than in r38. The two added violations of
the strict antenna deck lie on the gates of ``hold5327`` and
``hold5349``, hold buffers behind ``u_part3``'s ``rpt_data[14]`` and
``[13]``, 60 um from the diodes that the clock-tree stage placed on those
nets before hold repair. Of the pins that do not hold the workload's
density, 486 are pins of hold buffers behind the partitions' report
outputs, against 400 in r38, which accounts for 86 of the 98 added. The
ring clock's port registers stand 0.111 ns earlier on average, while
``u_ring_master/frame_addr[6]``, the outlier behind the ring tap's copy,
moved by 0.029 ns only.

What failed or went unchecked
-----------------------------

* The views are written with an ideal clock at the partition's clock port
  and the SDC's load on its outputs. On r38's top six ``ring_out_data``
  pins of ``u_part3`` still read hold up to 10 ps better on the views than
  flat, with at least 0.98 ns of hold. Why was not looked into.
* Setup on the derivative's views reads up to 0.26 ns better than flat on
  the ring inputs and 30 ps better on the report outputs. That was measured,
  not examined, and flat timing leaves those paths more than 1.8 ns.
* The comparison by pin was run with scripts outside the repository, on
  r38's and r39's databases. The project's checks of the result are flat
  timing and the hand-off check.
* The derivative's top was built again on the new views, and three of its
  pending figures read worse: the ring clock's port skew (2.321 ns against
  2.239 ns, and 1.209 ns at the typical corner), the strict antenna deck
  (18 against 16) and the pins off the workload's density (5.8% against
  5.6%). None of the three was mended.
* The runs restarted from the stages whose inputs changed, on copies of
  r37's and r38's folders, not from empty folders.
