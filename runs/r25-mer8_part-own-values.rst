r25 The partition of two channels on its own wire values
========================================================

Run C builds ``mer8_part`` again from synthesis with wire values measured
on run B's routed partition, in ``build/mer8_part`` with eight threads. Run
B's folder is kept unchanged as ``build/mer8_part_first``, since the
derivative's top is built on its views and GDS. Every stage of release 1.3
reads ``flow/tech/sg13g2_correlated.tcl``, so the derivative's values stand
in a file of their own, ``flow/tech/sg13g2_correlated_mer8.tcl``, which
``flow/mer8_part/setup.tcl`` sources after ``flow/mer_part/setup.tcl``.
The top will add its entry to the same file.

Wire values
-----------

``make rc-correlate-write BLOCK=mer8_part
CORRELATED_TECH=flow/tech/sg13g2_correlated_mer8.tcl`` wrote the file from
run B's ``10_detail_route.odb`` (md5 e076ff22) and its extraction. A file
that does not exist yet starts from the level's entry in the flow's file,
and ``mer8_part`` has none there, so the layers and vias that the run does
not measure keep the kit's values. Metal4's resistance was raised to its
floor.

=========== ======================= ======================= ============
layer       resistance (ohm/um),    capacitance (fF/um),    global-route
            kit, measured           kit, measured           factor
=========== ======================= ======================= ============
Metal2      2.535, 0.453            0.1691, 0.1406          0.636
Metal3      1.543, 0.449            0.1828, 0.1591          1.015
Metal4      0.631, 0.440 (floor)    0.1665, 0.1233          0.980
Metal5      0.684, 0.441            0.0888, 0.1138          0.992
=========== ======================= ======================= ============

Via1 to Via4 measure 20 ohm, as the kit gives them. Judged on run B's
routed database, the kit's values fail every target and the measured
values meet every one (``make rc-correlation``, the second with
``RC_SETTINGS=flow/tech/sg13g2_correlated_mer8.tcl``)::

    kit values:  Metal2 1.202, Metal3 1.149, Metal4 1.350, Metal5 0.781, nets 1.170; paths 1.144, 0.0% within 5%: FAIL
    own values:  Metal2 1.000, Metal3 1.000, Metal4 1.000, Metal5 1.000, nets 0.993; paths 1.026, 100.0% within 5%: PASS

``make rc-correlation-bad`` with the same file cut Metal3's capacitance by
a fifth, and the check failed on Metal3 at 0.800 and passed Metal2, as it
should.

Functional repair at the tree and the global route
--------------------------------------------------

In run B the setup repair of the clock-tree, global-route and extracted
repair stages ended on a crossing from ``scan_en`` into a ring-domain
register's ``SCE`` pin each time, and gave up with
``Unable to repair all setup violations``. At the tree it spent its 1,300
moves there, while the echo tables' slot-gate enables stayed 0.588 ns short
in the functional mode. The last gate of that path, a ``nor3_1``, drove
0.043 pF of wire to the slot gate at a slew of 0.88 ns, which one upsizing
would have mended.

``flow/mer8_part/clock.tcl`` now runs the setup repair of the clock-tree
and global-route stages twice. The first pass holds ``scan_en`` at 0, as
sign-off's functional mode does, and takes the stage's setup margin. The
second is the stage's own call with ``scan_en`` free, which also repairs
hold. In run C the first pass found 14 functional misses at the tree and
closed every one, the worst slot-gate enable going from -0.732 ns to
+0.112 ns in 23 moves. At the global route it found 12 and left two
slot-gate enables at -0.046 and -0.045 ns, where run B had left the edge
divider and the echo table's rank at -0.556 ns.

The ``scan_en`` crossings came out of the tree worse than in run B, at
-1.322 ns against -0.693 ns, and out of the global route at -1.073 ns
against -0.720 ns. They bind neither sign-off mode, and the constraints
that time them are release 1.3's, which this run does not change.

Results
-------

Synthesis and the stages up to the power grid gave run B's netlist and
databases byte for byte, so the new set-up keeps B's floorplan. Global
placement moved with the new values. The run took 92 minutes from
synthesis to the final views and the final extraction.

``make rc-correlation`` on run C's routed database (md5 c31f1f5a)::

    layer Metal2: mean ratio 0.996, spread 0.133, 55.1% of 8378 parts within 10%: PASS
    layer Metal3: mean ratio 0.998, spread 0.189, 40.3% of 10009 parts within 10%: PASS
    layer Metal4: mean ratio 0.986, spread 0.247, 23.4% of 4252 parts within 10%: PASS
    layer Metal5: mean ratio 0.998, spread 0.302, 13.6% of 1246 parts within 10%: PASS
    nets: whole-net mean ratio 0.989, spread 0.156 (0.44 to 1.89), 49.8% of 11471 nets within 10%: PASS
    paths: ... data path delay mean ratio 1.071, spread 0.014 (1.049 to 1.096), 0.5% within 5%, judged on every path: FAIL

The capacitance of every layer and of whole nets is within 10%. The 200
worst paths are all crossings from ``scan_en`` into the ring node's ``SCE``
pins, and their estimate runs 7.1% long. On run B's database the same
values gave these paths 2.6%.

=================================== ================= =================
figure                              run B             run C
=================================== ================= =================
placement, setup WNS / TNS (ns)     0.000 / 0.000     0.000 / 0.000
placement, cells                    43,382            43,312
tree, functional WNS (ns)           -0.588            +0.112
tree, flow's WNS / TNS (ns)         -0.693 / -245.6   -1.322 / -586.8
global route, functional WNS (ns)   -0.556            -0.046
global route, flow's WNS / TNS (ns) -0.720 / -271.6   -1.073 / -416.6
global route overflow               0                 0
detailed route, DRC, diodes         0, 3              0, 6
routed signal wire (mm)             1,925             1,948
extracted before repair, setup (ns) -0.390            -0.959
extracted before repair, hold (ns)  -0.008            +0.046
paths within 5% (own values)        100.0%            0.5%
=================================== ================= =================

The functional figures of run C are those of the repair's functional pass
in the stage log. The detailed route's own report times the global routes
on the plain per-layer values, without the global-route factors that the
global-route stage takes, and so reads the slot-gate enables at -0.526 ns
where the global route left them at -0.046 ns.

Not run
-------

* ``make stage-margins`` was started after the final extraction and had
  not ended when this record was written.
* The sign-off run of run C's final database was not made, and the
  database's extracted functional slack is not yet known.
* The path delay target is missed, and no attempt to meet it was made.
* The extracted repair stage is not among the stages with a functional
  pass, and its 1,200 moves again went to the ``scan_en`` crossings.
