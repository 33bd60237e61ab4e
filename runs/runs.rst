Runs
====

====== ========= ====================== ======== ========= ====== ========= ===== =================
run    level     stage reached          WNS (ns) TNS (ns)  hold   overflow  DRC   area (cells, um2)
====== ========= ====================== ======== ========= ====== ========= ===== =================
r01    mer_part  synthesis              --       --        --     --        --    19,738 cells
r02    mer_part  detailed placement     -0.143   -0.737    --     --        --    21,390, 389,250
r03    mer_top   detailed placement     -0.106   -0.200    --     --        --    7,708, 219,608
r05    mer_part  detailed route         -0.119   -2.626    0.051  0         0     23,453, 433,288
r06    mer_part  sign-off, extracted    0.440    0.000     0.011  --        0     23,453, 433,288
r07    mer_top   detailed route         0.000    0.000     0.050  0         0     10,028 cells
r08    mer_part  detailed route         -0.074   -1.720    0.051  0         0     23,474, 434,416
r09    mer_top   detailed route         0.000    0.000     0.051  0         0     9,996, 258,244
r10    mer_part  sign-off, extracted    0.439    0.000     0.061  --        0     23,474, 434,416
r10    mer_top   sign-off, extracted    0.132    0.000     0.045  --        --    9,996, 258,244
r11    mer_part  detailed route         -0.078   -2.879    0.050  0         0     23,438, 434,293
r11    mer_part  sign-off, extracted    0.471    0.000     0.060  --        0     23,438, 434,293
r11 A  mer_top   detailed route         0.000    0.000     0.100  0         0     10,660, 270,017
r11 B  mer_top   detailed route         0.000    0.000     0.100  0         0     10,852, 274,539
r11 B  mer_top   sign-off, extracted    0.153    0.000     0.085  --        0     10,878, 275,120
r12 A  mer_part  sign-off, extracted    0.254    0.000     0.074  --        0     23,410, 431,457
r12 B  mer_part  detailed route         -0.328   -14.147   0.049  0         0     23,398, 431,814
r12 B  mer_part  sign-off, extracted    0.328    0.000     0.064  --        0     23,398, 431,824
r12    mer_top   detailed placement     0.000    0.000     --     487       --    8,288, 224,136
r13    mer_part  detailed route         -0.328   -13.803   0.049  0         0     23,404, 431,856
r13    mer_part  sign-off, extracted    0.248    0.000     0.062  --        0     23,404, 431,925
r13    mer_top   detailed route         -0.675   -5.688    -0.090 0         0     11,952, 296,789
r14    mer_top   detailed route         -0.456   -1.569    0.098  0         0     11,147, 283,696
r14    mer_top   sign-off, extracted    -0.027   -0.027    0.068  --        2     11,180, 284,580
r15    mer_top   detailed route         -0.087   -0.719    0.100  0         0     11,009, 279,367
r15    mer_top   sign-off, extracted    0.159    0.000     0.074  --        0     11,009, 279,655
r16    mer_top   sign-off, extracted    0.152    0.000     0.075  --        0     11,038, 279,857
r17    mer_part  sign-off, extracted    0.202    0.000     0.062  --        0     23,452, 432,724
r18    mer_top   sign-off, extracted    0.253    0.000     0.075  --        0     11,038, 279,909
r19    mer_part  sign-off, extracted    0.285    0.000     0.063  --        0     23,852, 438,765
r20    mer_top   sign-off, extracted    0.249    0.000     0.074  --        0     11,380, 284,971
r21    mer_part  sign-off, extracted    0.081    0.000     0.042  --        0     23,852, 438,765
r21    mer_top   sign-off, extracted    0.064    0.000     0.051  --        0     11,380, 284,971
r22    mer8_part synthesis              --       --        --     --        --    38,644 cells
r23 A  mer8_part detailed placement     -0.355   -6.767    --     --        --    43,552, 772,873
r23 B  mer8_part detailed placement     0.000    0.000     --     --        --    43,382, 770,499
r23 B  mer8_part detailed route         -0.720   -271.621  0.047  0         0     46,414, 841,805
r23 B  mer8_part sign-off, extracted    0.236    0.000     0.021  --        0     46,423, 842,299
r24 2  mer8_top  global route           -2.545   -640.791  0.101  0         --    13,081, 322,530
r24 2  mer8_top  detailed route         -2.545   -640.880  0.101  0         0     13,121, 322,747
r24 4  mer8_top  detailed placement     0.000    0.000     --     --        --    9,647, 250,055
r24 4  mer8_top  global route           -1.933   -496.726  0.100  0         --    13,190, 324,863
r25    mer8_part detailed placement     0.000    0.000     --     --        --    43,312, 769,874
r25    mer8_part detailed route         -1.137   -503.339  0.049  0         0     46,198, 839,240
r26    mer8_part sign-off, extracted    -0.294   -1.437    0.045  --        0     --, 840,430
r26    mer8_top  detailed route         -2.258   -554.786  0.100  0         0     13,227, 324,872
r26    mer8_top  sign-off, extracted    -0.013   -0.013    0.007  --        0     --, 328,410
r29    mer_part  detailed route         -0.393   -27.517   0.049  0         0     23,599, 436,849
r29    mer_part  sign-off, extracted    -0.467   -4.744    0.042  --        0     --, 444,050
r30    mer8_part detailed route         -0.317   -102.087  0.049  0         0     46,277, 844,322
r31    mer_part  sign-off, extracted    -0.131   -0.886    0.042  --        0     --, 444,030
r32    mer_part  sign-off, extracted    0.158    0.000     0.042  --        0     --, 444,060
r32    mer_top   sign-off, extracted    -0.025   -0.025    0.069  --        0     --, 284,880
r33    mer_part  sign-off, extracted    0.084    0.000     0.046  --        0     --, 444,078
r33    mer_top   sign-off, extracted    0.003    0.000     0.059  --        0     --, 284,848
r34    mer8_part sign-off, extracted    0.019    0.000     0.038  --        0     --, 844,536
r34    mer8_top  sign-off, extracted    0.182    0.000     0.029  --        0     --, 328,446
r35    mer_top   sign-off, extracted    0.185    0.000     0.071  --        0     --, 284,848
r36    mer_part  sign-off, extracted    0.084    0.000     0.046  --        0     --, 444,078
r36    mer_top   sign-off, extracted    0.185    0.000     0.071  --        0     --, 284,848
r37    mer_part  sign-off, extracted    0.104    0.000     0.044  --        0     --, 443,472
r37    mer_top   sign-off, extracted    0.024    0.000     0.072  --        0     --, 285,236
r38    mer8_part sign-off, extracted    0.096    0.000     0.035  --        0     --, 845,215
r38    mer8_top  sign-off, extracted    0.182    0.000     0.020  --        0     --, 327,031
r40    mer8_part sign-off, extracted    0.096    0.000     0.035  --        0     --, 845,215
r40    mer8_top  sign-off, extracted    0.225    0.000     0.024  --        0     --, 327,793
r41    mer_part  sign-off, extracted    0.104    0.000     0.044  --        0     --, 443,472
r41    mer_top   sign-off, extracted    0.024    0.000     0.072  --        0     --, 285,236
====== ========= ====================== ======== ========= ====== ========= ===== =================

Timing is at the slow corner with 5% derates and 0.2 ns of setup
uncertainty, and hold at the fast corner. Up to r05 it is the flow's own,
with placement or global-route parasitics, and the sign-off rows are extracted. A dash
marks a figure that the run did not measure. The overflow of r12's top is
that of a probe global route of five congestion rounds on its placement.
The top of r13 did not finish its repair stage, so it has no sign-off row.
The top of r14 has a die of 3,591.36 x 1,198.26 um, and that of r15 one of
3,627.84 x 1,209.60 um. Run r16 is r15's top with the stage of scripted
edits on its routed database. The flow of r13 is at commit ``2609647``, that
of r15 at ``cbe3c60`` and that of r16 at ``d0e3e4f``, which is release 1.0.
Run r17 is r13's partition, rebuilt from release 1.0's RTL, with the report
limit of release 1.1 made by a functional ECO, and run r18 is r15's top,
rebuilt byte for byte up to fill, with the stage of edits that finds its
buffers on flat timing. Both were built by the flow at commit ``9a3fbe4``
in the release run of 1.1, and r17 also, identical, in the working build
folder before it. Run r19 is r17's partition, rebuilt byte for byte, with
the report limit's registers linked into the scan chains and spare cells
added by ECO stages, and run r20 is r18's top with spare cells added; both
were built in the working build folder by the flow of release 1.2, and
again, byte for byte, in the release run of 1.2 at commit ``33521f0``
(``release-1.2.rst``). Run r21 judges r19's and r20's databases again on
release 1.3's set-up, with the fast extraction at 0.88 of nominal and the
kit's Liberty read by the sign-off, in the working build folder; no database
changed. The release run of release 1.3 at commit ``96112d7`` built them
again, byte for byte but the global routes, and gave r21's figures
(``release-1.3.rst``). Run r22 is the first synthesis of the eight-channel
derivative's partition ``mer8_part``, and run r23 takes that partition from
its RTL to GDS and sign-off, placed by wirelength in A and by timing-driven
global placement in B. Its flow figures include the crossings from
``scan_en`` into ring-domain registers, which give every negative figure of
B's detailed route. Run r24 takes the derivative's top ``mer8_top`` through
global route on the partition's provisional views (run 2) and on r23's
final views (run 4), and routes run 2's global route to GDS and sign-off in
a folder of its own. Run r25 builds r23's partition again on wire values
measured on r23's routed database, with a functional setup repair first at
the tree and the global route. Run r26 is the derivative's build target
from a clean checkout: it built r25's partition again byte for byte, the
top on that partition's views, and both sign-offs; a dash in its cell
count marks a count that the sign-off does not give. Runs r27 to r32 lay
out the RTL repaired after release 1.3: r29, r31 and r32 are release 1.3's
chain of stages and ECOs from clean checkouts of ``59fb647``, ``c1a1bf3``
and ``f36f6cf``, r31 and r32 on r29's partition stages up to its detailed
route, and
r30 is the derivative's partition; r27's partition, from ``5516919``, is
the layout of the capacitance attempts. Runs r33 and r35 add the clock
tree's repeaters to far registers and the spare stage's leaf rule, r35 on
r33's partition, and r34 is the derivative's second pass on the same
stages. Run r36 builds the same layout from an empty folder. Run r37
builds the layout with ``scan_en``'s buffers sized at placement from an
empty folder, and r38 is the derivative's third pass on it. Runs r39 to r41
write the partitions' views with early clock-to-output arcs on copies of
r37's and r38's folders: r40 is the derivative's fourth pass, and r41
builds the four-channel top again on the new views, which gives r37's
layout byte for byte (r39 kept it without building it). Each run has its
record beside this table.

The flow's figures above time ``scan_en`` free with a port delay. The
table below gives the functional setup slack in ns, with ``scan_en`` and
``scan_mode`` held at 0 as sign-off reads the functional constraints, at
each stage of the released databases (``make stage-slack``, run on r13's
partition and on the top, whose stages up to fill are r15's). Each stage is
timed on its own estimate or on the extraction of its database, and the
detailed route also on the global routes on which its report times it.

====== ========= ========= ====== ====== ========= ========= ====== =====
run    level     detailed  clock  global detailed  detailed  repair final
                 placement tree   route  route,    route,
                                         estimate  extracted
====== ========= ========= ====== ====== ========= ========= ====== =====
r13    mer_part  -0.040    -0.018 0.042  -0.328    0.000     0.070  0.070
r16    mer_top   -0.078    0.144  0.159  -0.052    -0.813    -0.004 0.021
====== ========= ========= ====== ====== ========= ========= ====== =====

The integration notes give both modes and hold at every stage in their
section Functional slack by stage.
