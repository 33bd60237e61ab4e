r29 to r32 The repaired RTL laid out
=====================================

Three faults of the RTL were repaired after release 1.3: the partition's
report port took the next window's readback arm at its start, the CFAR
threshold of the cycle after a shot-start load took one bank's alpha with
the other bank's offset, and the registers on the walk memory's pins were
cleared asynchronously by the core reset. The repaired RTL was laid out by
release 1.3's chain (release 1.0's partition, its functional ECO, its scan
and spare ECO, and the top on release 1.0's partition), and by the
derivative's build target. No run reached a signed-off layout.

Runs
----

======= ========= ============================================================= ==============================
run     commit    what it ran                                                   how it ended
======= ========= ============================================================= ==============================
r27     5516919   ``make signoff THREADS=8 RELEASE=1``                          stopped after release 1.0's
                                                                                partition, kept for the
                                                                                capacitance attempts (record
                                                                                r27)
r28     74b2106   ``make signoff-mer8 THREADS=4``                               stopped in its partition
r29     59fb647   ``make signoff THREADS=8 RELEASE=1``                          partition sign-off failed,
                                                                                stopped in the top's detailed
                                                                                route
r30     59fb647   ``make signoff-mer8 THREADS=8``                               partition built to GDS, stopped
                                                                                beside its sign-off
r31     c1a1bf3   ``make signoff THREADS=8 RELEASE=1``, on r29's partition      partition sign-off failed, the
                  stages up to its detailed route                               top stopped at its routed ECO
r32     f36f6cf   as r31                                                        both sign-offs failed: a clock
                                                                                pin of the partition, one setup
                                                                                endpoint of the top
======= ========= ============================================================= ==============================

Runs r27 and r28 were stopped because the walk memory's repair of
``5516919`` was not complete: a reset near the edge that loaded the pin
registers could still mix their bits, and their address and data came from
staged request bits that the reset cleared asynchronously. ``2c291c9`` gave
the handshake's staging a synchronous clear. Runs r29 and r30 first started
from it, and release 1.1's functional ECO then could not place the fanout
buffer that a new staged register's tied reset needed (``GRT-0010``), so
both were started again from ``59fb647``, which keeps
the staging as released and holds the walk's write bit, address and data in
registers of their own without reset.

Each run started from a clean clone beside the locked limits, with
``build/`` linked to an empty folder, but r31 and r32, whose folders held
r29's release 1.0 partition up to ``10_detail_route``. Every one of those
stages has the same inputs at ``c1a1bf3`` and ``f36f6cf`` as at
``59fb647``, so make kept them and started at ``11_extracted_repair``. The runs shared the machine with each
other, with bench and proof runs of two or three processes, and with one
run of continuous integration.

Partition timing
----------------

r29's partition failed its sign-off on setup::

    FAIL  slack        38 of 39 items passed, 134 s
            fail setup/func/slow_1p08V_125C: -0.46746 ns (at least 0), u_channel0/u_baseline/y0[10]$_DFF_PN0_/Q to u_channel0/u_baseline/u_undershoot/addend_sum[20]$_DFF_PN0_/D; 19 of 7053 endpoints miss, by 4.744 ns in all

The path runs through ``fanout3500``, an ``sg13g2_dlygate4sd3_1`` of 1.195
ns on the fanout of ``y0[10]``. The extracted-repair stage had made it: it
released the hold delay cells for its whole round, and ``repair_design``
took one for a fanout split, although hold had not missed. ``c1a1bf3``
releases them just before the hold repair alone. In r31 the same buffer is
an ``sg13g2_buf_4`` of 0.316 ns, and the miss shrank::

    FAIL  slack        38 of 39 items passed, 238 s
            fail setup/func/slow_1p08V_125C: -0.13078 ns (at least 0), u_channel0/u_baseline/y0[10]$_DFF_PN0_/Q to u_channel0/u_baseline/u_undershoot/addend_carry[21]$_DFF_PN0_/D; 8 of 7053 endpoints miss, by 0.8857 ns in all

The remaining paths go through chains of up to six ``sg13g2_buf_1`` fanout
buffers in the undershoot unit. The stage margins show where the slack went
(``make part-margins``): the same endpoints stood at +0.20 ns at placement and
+0.18 to +0.19 ns on the global-route estimate, and end at -0.117 ns on the
extraction of the final database, 20 endpoints in all. The extracted-repair
stage did not take them, since its worst endpoints were ``scan_en``
crossings, which the flow times on its budget and sign-off holds at 0::

    0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -0.086 |       -0.1 |       -5.8 |    161 | u_ring_node/g_bank\[0\].u_bank/value\[119\]$_DFFE_PN0P_/SCE

``make stage-slack BLOCK=mer_part BUILD_DIR=build/mer_part_base`` on r31's
databases shows where it happened. In the functional mode the partition
stands at -0.016 ns on the extraction of ``10_detail_route``, at an
echo-table slot gate, and at -0.117 ns after ``11_extracted_repair``, on
the undershoot paths, which fill and the ECO stages then keep::

    10_detail_route            extraction            -   -0.086   -0.016        -    0.042    0.042         1
    11_extracted_repair        extraction            -   -0.118   -0.117        -    0.046    0.046         8

The repair split the fanout of ``y0[10]``'s net, its one fanout violation,
behind ``fanout3500``, which put a buffer stage on these paths, and its
sizing went to the ``scan_en`` crossings. A trial on ``10_detail_route``
with ``scan_en`` held at 0 and without the stage's new global route stopped
in ``repair_timing -setup`` with a crash in
``rsz::RepairSetup::repairEndpoint``. Trials of the whole stage with
``scan_en`` held did not crash. With the stage's margin of 0.05 ns its
sizing left the functional paths at +0.055 ns on the round's estimate, and
its reroute and the new extraction took them to -0.12 ns. With 0.25 ns they
end at +0.187 ns on the new extraction, with hold at +0.046 ns, and
``f36f6cf`` sizes setup so, with ``scan_en`` held, before the stage's own
repair. In r32 the partition meets setup::

    setup_slack_ns=0.15803 hold_slack_ns=0.041954

Both runs' partitions also fail the clock slew at the typical corner::

    fail slew/func/typ_1p20V_25C: 157.3 ps (at most 150), u_ring_node/u_core_reset_copy/stage2$_DFF_PN0_/CLK; 1 of 3532 pins over

The leaf buffer ``clkbuf_5_4_0_clk_ring_regs`` (``sg13g2_buf_8`` at 699.8,
366.7 um) drives this register of the ring node's core-reset copy at 37.4,
121.0 um, across about 900 um of the partition, since the ring domain has
few registers and they lie far apart. The other 28 checks pass in both runs,
among them ``frozen``, DRC, LVS, gate-level simulation, coverage (99.27% of
lines, 98.23% of branches) and mutants (27 of 30 and 20 of 20, the survivors
13, 23 and 24 of release 1.0).

============================== ============ ============ ============ ============
figure                         release 1.3  r29          r31          r32
============================== ============ ============ ============ ============
sign-off setup slack (ns)      +0.081       -0.467       -0.131       +0.158
endpoints under 0              0            19           8            0
clock pins over 150 ps (typ)   0            1            1            1
hold slack (ns)                +0.042       +0.042       +0.042       +0.042
power (mW)                     18.61        18.51        18.51        18.51
synthesized cells              19,773       19,822       19,822       19,822
============================== ============ ============ ============ ============

In r32 the partition's stage margins pass in both modes, and its sign-off
fails on the clock pin and on the record, whose count of excepted endpoints
is 7,616 against release 1.3's 7,594.

``r31-mer_part-final.png`` shows r31's final partition, with the waveform
and walk memories along the north edge.

The top
-------

r31's top was built on release 1.0's partition views of the run and stopped
at its routed ECO stage, whose flat timing query found the partition's miss
inside every copy::

    FAIL: u_part0/u_channel0/u_baseline/u_undershoot/addend_carry[21]$_DFF_PN0_/D at -0.117 ns: no buffer on its worst path is left to size

Its streaming, its sign-off and every check that reads its final database
failed for want of that database, and r31 ended with ``3 passed, 16 failed
in 42 min`` (the partition's two build steps and the SPEF check passed). r29
was stopped in the top's detailed route.

r32's top was built, streamed and judged. Its sign-off fails on one setup
endpoint, on the partition's failed sign-off (``levels``) and on the record
(5,748 excepted endpoints against 5,752); its other 29 checks pass, DRC and
LVS among them::

    fail setup/func/slow_1p08V_125C: -0.025429 ns (at least 0), u_merge/g_link[3].u_link/count[0]$_DFF_PN0_/Q to u_merge/write_data[25]$_DFF_PN0_/D; 1 of 5536 endpoints miss, by 0.02543 ns in all

The routed ECO's flat query found a worst slack of +0.142 ns on ``12_fill``,
so the path lost its slack in the routed ECO or the spare stage after it.
The endpoint met its stage margins at placement (+0.432 ns), the tree
(+0.247 ns) and global route (+0.208 ns). Flat timing fails on the same
endpoint alone; the fast corner (hold +0.048 ns) and the shift mode pass.
The strict antenna deck, IR shares (both levels), scan and reset
simulations, spare distances, the clock report (``core_clk`` from 2.191 to
3.351 ns over 15,408 pins at the slow corner), the ECO clock wiring and the
hand-off views with their check pass. r32 ended with ``14 passed, 5 failed
in 47 min``: both sign-offs, flat timing, the partition's correlation (its
nets, record r27) and the top's stage margins failed.

The derivative
--------------

r30 built ``mer8_part`` from the repaired RTL to GDS and views in 40
minutes, with the extracted-repair stage as it stood before ``c1a1bf3``, and
was stopped beside its sign-off to give r31 the machine. Its nets' and
paths' correlation is in record r27's terms: 49.8% of 11,302 nets within 10%
and 200 of 200 paths within 5%.

What is open
------------

- The ring node's core-reset copy needs a leaf of the ring tree near it.
- The top's merge path to ``write_data[25]`` needs 0.025 ns, lost after
  ``12_fill``.
- The trial's crash of ``repair_timing`` with ``scan_en`` held outside the
  stage was not followed up.
- The global-route stage releases the hold delay cells before its own
  ``repair_design`` in the same way. No delay cell was found among that
  stage's fanout buffers in r29, and the stage was not changed.
- The derivative's next pass was not run to its end, and its partition of
  r30 predates both changes of the extracted-repair stage.

Runs r33 to r35 close the first two items, and run r34 is the derivative's next
pass (``runs/r33-clock-and-spares.rst``).
