r11 Wire estimate for each level, top ring link and flat hold
==============================================================

The top's sign-off in r10 failed on one ring link that the repair stage had
buffered with ``sg13g2_buf_1`` repeaters 1.9 mm apart. The wire estimate
gave TopMetal1 and TopMetal2 no resistance and no capacitance, because the
kit's list of layer values, which the correlated values started from, has
no entry for them. The top's global router puts some of its long nets on
TopMetal1, and the repair sized their drivers for ideal wires. A query of
the estimate on the top's routed database showed zero for both layers at
both corners.

``make rc-correlate-write`` now writes the values once for each level, and
a layer that the level's routes do not use keeps its earlier value, the
kit's, or else the technology LEF's sheet resistance and edge and area
capacitance. On the top's routed database of r09 the extraction gave
Metal4 and Metal5 16% and 55% more capacitance per um than in the
partition, and TopMetal1 0.132 fF/um, so the top now has values of its
own. The resistance is now the one of the rules' own extraction, 15% below
the values of r08, which had come from an extraction with the LEF's
resistance::

    mer_part  Metal2 0.453 ohm/um 0.141 fF/um  Metal5 0.441 ohm/um 0.116 fF/um
    mer_top   Metal2 0.451 ohm/um 0.143 fF/um  Metal5 0.441 ohm/um 0.180 fF/um
    mer_top   TopMetal1 0.011 ohm/um 0.132 fF/um, TopVia1 4.0 ohm (the kit lists 0.4)

Two more changes went into the same rebuild. The top repairs hold with a
margin of 0.10 ns, since flat timing in r10 read the sequencer's paths into
the partitions 50 ps worse than the partition's timing views did. And the
strict antenna deck of the sign-off notes became an own check,
``make antenna-strict``, with a bad case that must fail.

Run A rebuilt both levels with these changes. The partition's figures
barely moved and its whole sign-off passed. With the top's Metal4 and
Metal5 estimated at their extracted capacitance, the clock balance now
lands within 0.1 ns of the partitions' registers on both clocks. Flat
timing passes. The top's capacitance limits pass, but its repair stage
found two nets over the fanout limit of 8 after routing. One of them, a
long net from a global-route repeater, carried seven antenna diodes from
the detailed router's repair, and the diodes count as loads. The repair
split it with an ``sg13g2_buf_1`` that drove 850 um, and 11 pins reached
1.41 ns of slew at the slow corner. The whole sign-off run on run A failed
its electrical check on those pins and was stopped in its DRC after two
hours, once run B was built.

Run B buffers every top wire longer than 1,000 um at global route and in
the repair stage, so that long nets need fewer diodes, and the repair stage
buffers with ``sg13g2_buf_4`` and stronger only, because the nets that it
creates have no route while it sizes their drivers. The partition rebuilt
from global route to the same final DEF, GDS and views, bit for bit, so its
sign-off of run A stands.

Run B routed with no global-route overflow and no router violation. The
global-route repair inserted 455 buffers in 340 nets, against 264 in 211 in
run A, and the detailed router's antenna rounds added 3, 2 and 1 diodes,
against 13 in one round. The repair stage found two slew pins and no fanout
violation, and its round left the two pins 6 ps over the limit.
``scan_mode`` is held by case analysis, which repair leaves alone, and only
the clock-tree stage repairs its net with the case analysis lifted::

    fail slew/func/slow_1p08V_125C: 2 pins over; worst u_part0/scan_mode 1.006 ns (at most 1),
        antenna_hardened_122/A 1.006 ns (at most 1)

The first whole sign-off run on run B was stopped during its DRC, because
ten rows of the pending list matched nothing any more, which fails the run
whatever the rest gives. The second, with the list corrected, passed or
left open every check up to DRC. Its extra rule decks then ran for 40
minutes without one finishing. On the GDS of run A, five of the seven
extra decks and the main decks had come out clean in 5 to 16 minutes each,
but two extra decks were still running after two hours. The sign-off notes
say that a release run leaves the extra rules out above 10,000 cells, and
the top has 10,852, so the top's configuration now sets
``extra_rules = false`` under ``[decks]``. The partition's runs keep them.

The third whole run failed DRC, LVS and the levels check, because it ran
in a build folder that held no sign-off run of the partition. Without that
run the partition's GDS is checked inside, and the tiled deck for dies over
1 mm2 then marks 3,072 Metal1 pin shapes of the kit's memory layouts, which
lie 1 nm off the 5 nm grid (``RM_IHPSG13_1P_BLDRV`` at 422.249 um in the
partition). The partition's run of r11 judged the same GDS, checksum for
checksum, and ``make signoff`` runs it before the top's. With that run in
place, the fourth whole run (``signoff run signoff/mer_top.toml --out
build/signoff/mer_top -j 8 --record``) gave::

    SIGNOFF OPEN mer_top (not signed off): 29 passed; open: electrical; not applicable: frozen, rebuilt, faults, record

Its DRC on the main decks found no marker, LVS passed, setup is +0.153 ns
and hold +0.085 ns, the mutant draw caught 28 of 30 and 19 of 20, and the
static drop is 0.15%. The only open item is the two slew pins above.

=================================== ================== ================== ==================
figure                              ``mer_top`` r09 C  ``mer_top`` r11 A  ``mer_top`` r11 B
=================================== ================== ================== ==================
cells after detailed route          9,996              10,660             10,852
slew pins over 1.0 ns (slow)        21, worst 3.011    11, worst 1.409    2, worst 1.006
load pins over 300 fF               3, worst 457.5     0                  0
fanout over 8 before the repair     0                  2                  0
setup slack, sign-off (func slow)   +0.132             +0.202             +0.153
hold slack, sign-off (func fast)    +0.045             +0.090             +0.085
``ring_clk`` top minus partitions   -0.44              +0.06              +0.06
``core_clk`` top minus partitions   -0.13              -0.09              -0.09
flat setup, func slow               -0.073             +0.022             -0.053
flat hold, func fast                -0.005             +0.041             +0.041
=================================== ================== ================== ==================

The slack rows of r11 are the least slack in the sign-off's timing tables
of each run. The clock rows give the top's mean register arrival less the
mean over the partitions' registers at the slow corner (``make
clock-report``). The partition of r11 gave::

    SIGNOFF PASS mer_part: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

with setup +0.471 ns at the slow corner, hold +0.060 ns at the fast corner,
23,438 cells, 18.24 mW on the workload and 0.094% of static drop.

What failed or went unchecked
-----------------------------

The path-delay correlation of the partition still misses its target. The
global-route estimate reads whole nets 18% above the extraction, and the
200 worst paths 2.6% slower on average, the worst (``scan_en`` into the
ring registers' ``SCE`` pins) 8.0% slower. The estimate is pessimistic,
which is safe for closure but off the 5% target.

Flat timing of run B misses the ``rpt_ready`` budget into seven of
``u_stream``'s spare registers by up to 0.053 ns, where the top's own
sign-off has +0.153 ns on the same path. Flat timing counts the budget from
the die's mean clock arrival (2.696 ns), the top from its own registers'
(2.617 ns), and these registers are clocked at 2.42 ns, at the early end of
the top's tree. Run A passed the same path by 0.022 ns, so the margin
depends on where placement puts them. The top's flow does not yet repair
port paths against the die's reference.

The partition's rebuild of run B wrote its databases anew with the same
content, and the flow, which goes by content, did not extract them again.
``rc-correlation`` then stopped on an extraction older than its database.
The own checks now take an extraction as current when its stage's input
list holds the database's checksum, and no longer compare dates. Checked
by hand, the test gives true for ``final.odb`` against the list of its own
extraction and false against the list of another stage's.

The two slew pins on ``scan_mode`` stay open, and the top's memories are
still clocked 0.65 ns before its registers. ``make antenna-strict`` found
no violation on the GDS of run A or of run B, in about 20 minutes each.
