Flow set-up and correlation
===========================

Coupar-MER is built on IHP SG13G2 in two hardened levels, the partition
``mer_part``, which the top places four times, and the top ``mer_top``. Both
levels run the same Tcl flow on OpenROAD, one database a stage under
``build/LEVEL``, as the Coupar-MER integration notes give it in their section
Flow. This manual gives the technology set-up that every stage reads, the
correlation of the flow's wire estimate with OpenRCX extraction, and the ECO
stage on the routed database, with the records of run r11 and of the runs
after it, and release 1.3's corrections of the set-up in run r21. A block
that follows uses the same set-up and repeats the correlation for itself, as
Starting a new block gives it.

Technology set-up
-----------------

Settings from the kit
~~~~~~~~~~~~~~~~~~~~~

``make tech`` runs ``flow/tech/generate.tcl``, which rewrites
``flow/tech/sg13g2.tcl`` from the ihp-sg13g2 kit installed under
``PDK_ROOT``. The generator reads the kit's LibreLane settings for the kit and
for its standard-cell library, the cell names of the slow standard-cell
Liberty and of the I/O Liberty, the kit's lists ``pnr_exclude.cells`` and
``synth_exclude.cells``, and the kit's ``tracks.info``. For the wire and via
values it also reads the kit's floors through ``flow/tech/reference.tcl``,
which is described under Kit references below. Every list in the file is the
kit's own, narrowed, and nothing is added that the kit does not ship. The
file is written only by the generator and must stay byte-identical to its
output. Synthesis and every later stage take the file among their inputs, so
a new file reruns a level from synthesis.

=========================== ======================================= ===========================================
setting                     value in the file                       source in the kit
=========================== ======================================= ===========================================
``tech_site``               ``CoreSite``, 0.48 um by 3.78 um        ``PLACE_SITE`` and its width and height
``tech_corners``            ``slow_1p08V_125C``, ``typ_1p20V_25C``, fixed in the generator as the kit's Liberty
                            ``fast_1p32V_m40C``                     files name them; the memories' fast corner
                                                                    is ``fast_1p32V_m55C``
``tech_dont_use``           31 cells: ``sg13g2_dfrbp_2``,           exclusion lists, ``TRISTATE_CELLS``,
                            ``sg13g2_lgcp_1``, ``sg13g2_sdfbbp_1``, ``DIODE_CELL``, ``FILL_CELLS``,
                            ``sg13g2_sighold``, ``sg13g2_slgcp_1``, ``DECAP_CELLS`` and the I/O Liberty
                            the ``ebufn`` and ``einvn`` tri-state
                            cells, the antenna diode, the fill and
                            decap cells and the 15 I/O pad cells
``tech_hold_buffers``       ``sg13g2_dlygate4sd1_1``, ``sd2_1``,    every ``sg13g2_dlygate*`` cell of the
                            ``sd3_1``                               Liberty
``tech_clock_buffers``      ``sg13g2_buf_8``, ``buf_4``, ``buf_2``  ``CTS_CLK_BUFFERS``
``tech_clock_root_buffer``  ``sg13g2_buf_16``                       ``CTS_ROOT_BUFFER``
``tech_clock_inverters``    ``sg13g2_inv_8``, ``inv_4``, ``inv_2``  the inverter of each clock buffer's
                                                                    strength that the Liberty holds
``tech_tie_high``,          ``sg13g2_tiehi`` pin ``L_HI``,          ``SYNTH_TIEHI_PORT``, ``SYNTH_TIELO_PORT``
``tech_tie_low``            ``sg13g2_tielo`` pin ``L_LO``
``tech_min_buffer``         ``sg13g2_buf_1``                        ``SYNTH_MIN_BUF_PORT``
``tech_diode``              ``sg13g2_antennanp/A``                  ``DIODE_CELL``
``tech_fill_cells``         ``sg13g2_fill_1``, ``sg13g2_fill_2``    ``FILL_CELLS``
``tech_decap_cells``        ``sg13g2_decap_4``, ``sg13g2_decap_8``  ``DECAP_CELLS``
``tech_tracks``             Metal1 to Metal5 at 0.48 um in x and    ``tracks.info``
                            0.42 um in y from 0, TopMetal1 at
                            2.28 um from 1.64 um, TopMetal2 at
                            4.00 um from 2.00 um
``tech_routing_layers``     Metal2 to TopMetal2                     ``RT_MIN_LAYER``, ``RT_MAX_LAYER``
``tech_rail_layer``         Metal1, 0.44 um wide                    ``PDN_RAIL_LAYER``, ``PDN_RAIL_WIDTH``
``tech_layer_rc``           resistance and capacitance per um of    ``LAYERS_RC``, raised to the floors of
                            Metal1 to TopMetal2                     ``flow/tech/reference.tcl``
``tech_via_rc``             resistance of each via                  the technology LEF's ``RESISTANCE`` of each
                                                                    via that ``VIAS_R`` names
=========================== ======================================= ===========================================

Each session puts the don't-use cells and the hold buffers out of use. The
stages that repair hold release the hold buffers for that repair.

The kit's LibreLane fit ``LAYERS_RC`` gives Metal1 a capacitance of 1e-10 pF
per um and Metal5 one below the technology LEF's, and it has no entry for
TopMetal1 and TopMetal2. Its ``VIAS_R`` gives each via a tenth of the LEF's
resistance. The generator therefore raises each fitted value that lies below
its floor to the floor, gives TopMetal1 and TopMetal2 their floors, and takes
each via's resistance from the LEF. The other fitted values are kept as the
kit gives them.

Kit references
~~~~~~~~~~~~~~

The kit states some values twice, and the statements differ. The set-up is
held to the statement that sign-off judges with where one exists.

============== ================================ =================================================
value          reference                        reason
============== ================================ =================================================
tracks         the kit's ``tracks.info``        LibreLane lays its tracks from this file. The
                                                LEF gives one pitch a layer, 3.28 um on
                                                TopMetal1 where the file gives 2.28 um, and
                                                does not describe the grid across the
                                                preferred direction.
wire           the ``RESOVER`` tables of the    Sign-off extracts with these rules, which give
resistance     kit's OpenRCX rules              a lower resistance than the LEF's sheet value,
                                                0.44 against 0.515 ohm per um on Metal2 to
                                                Metal5. A floor from the LEF would fail every
                                                value measured on the extraction.
capacitance    the technology LEF at minimum    The rules give capacitance only by neighbour
               width, area times width plus     and spacing, with no single value for a wire.
               twice the edge value
via            the technology LEF's             The extraction takes each via's resistance
resistance     ``RESISTANCE``                   from the LEF, and the correlation measures the
                                                same 20 ohm on Via1 to Via4.
============== ================================ =================================================

``flow/tech/reference.tcl`` reads these floors for the generator and for the
correlation writer. Routing layer N of the rules is the LEF's Nth routing
layer, and its ``RESOVER`` tables must be at the LEF's minimum width. A layer
takes the largest value of its tables, which the rules give in ohm per nm,
the same number in kilohm per um. The floors are the following, in the units
of the set-up.

=========== ================= ================= ======= ==================
layer       resistance        capacitance       via     resistance
            (kohm/um)         (pF/um)                   (kohm)
=========== ================= ================= ======= ==================
Metal1      6.875e-04         6.8784e-05        Cont    2.2e-02
Metal2      4.4e-04           9.302e-05         Via1    2.0e-02
Metal3      4.4e-04           9.2e-05           Via2    2.0e-02
Metal4      4.4e-04           9.1788e-05        Via3    2.0e-02
Metal5      4.4e-04           8.8826e-05        Via4    2.0e-02
TopMetal1   1.09756e-05       1.108496e-04      TopVia1 4.0e-03
TopMetal2   5.50001e-06       9.006e-05         TopVia2 2.2e-03
=========== ================= ================= ======= ==================

Per-level resistance and capacitance
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The wire estimate of placement, repair and global routing takes its values
per level from ``flow/tech/sg13g2_correlated.tcl``, which replaces the kit's
``tech_layer_rc`` and ``tech_via_rc`` for the level in hand. A level without
an entry there keeps the kit's values. ``make rc-correlate-write`` writes the
entry of one level with ``tests/correlation/rc_correlation.tcl`` from the
level's routed database and its OpenRCX extraction, and keeps the other
level's entry. It is run once for each level, since the same layer does not
extract alike at both levels. The entry holds the following values, each with
its source.

* The resistance and capacitance per um of each layer that carries at least
  100 um of routed signal wire. The capacitance sets the mean ratio of
  estimate to extraction on the layer to one, and the resistance is the
  layer's extracted resistance over its routed length. A layer with less wire
  keeps the value held before, then the value of ``flow/tech/sg13g2.tcl``.
* The resistance of each via with at least 20 vias in the extraction, the
  median of the extracted values.
* The global-route capacitance factor of each layer, the routed length over
  the length that the global-route estimator lays on the layer. The
  estimator lays a wire on the layer above each pin to its gcell's centre
  besides the route itself, which counts most of the pins' wire twice.

No value is written below its floor under Kit references. A value that lies
below, measured or held, is raised to the floor, and its source names the
value it had and the floor that raised it. A layer whose wires run wider than
the minimum can extract below the rules' resistance at minimum width, as
Metal4 did at both levels.

``RC_WRITE_LAYERS`` narrows the layers taken from the run, and the word
``global_route`` in it takes every layer's factor. The word ``none`` takes
nothing from the run and writes the held values again with their floors. A
word that names no layer, via, ``global_route`` or ``none`` stops the writer.
The values are nominal.
Each session scales the capacitance by 1.12 at the slow corner and by 0.88 at
the fast corner, as the sign-off extraction does. Placement and repair take
the plain per-layer values, and the global-route estimate takes each layer's
capacitance times its factor with the resistance unchanged. The file is an
input of every stage from ``2_scan_replace`` on, so a new entry reruns its
level from scan replacement.

The file holds these sources now.

============ ======================================= ======================================
level        layers and vias                         global-route factors
============ ======================================= ======================================
``mer_part`` Metal2 to Metal5 and Via1 to Via4 from  Metal2 to Metal5 from r11's routed
             a routed partition database with md5    partition (md5 3b14dfdb)
             2ad607c5, TopMetal1 and TopMetal2 from
             the technology LEF, Metal1, Cont,
             TopVia1 and TopVia2 the kit's values
``mer_top``  Metal2 to TopMetal1, Via1 to Via4 and   Metal2 to TopMetal1 from r11's routed
             TopVia1 from a routed top database with top (md5 0b17e29e)
             md5 0dafe341, TopMetal2 from the
             technology LEF, Metal1, Cont and
             TopVia2 the kit's values
============ ======================================= ======================================

The floors were applied by ``make rc-correlate-write RC_WRITE_LAYERS=none``
for each level, which kept every measured value. They raised these values.

============ ============================ ============ ============
level        value                        held         written
============ ============================ ============ ============
both         Metal1 capacitance (pF/um)   1e-10        6.87840e-05
``mer_part`` Metal4 resistance (kohm/um)  4.34958e-04  4.40000e-04
``mer_top``  Metal4 resistance (kohm/um)  4.39993e-04  4.40000e-04
both         Cont (kohm)                  2.2E-3       2.2000e-02
``mer_part`` TopVia1 (kohm)               0.4E-3       4.0000e-03
both         TopVia2 (kohm)               0.22E-3      2.2000e-03
============ ============================ ============ ============

The databases with md5 2ad607c5 and 0dafe341 are no longer built, so the
layer values of both levels cannot be measured again as they stand. On the
databases that are built, r12 B's partition (md5 2d61766c) and r11's top
(md5 0b17e29e), the writer measures every value of Metal2 to Metal5 within
1.5% of the held value and the top's TopMetal1 resistance 4.7% higher, and it
gives the top's global-route factors as held.

The factors themselves are given with their lengths under Correlation
records.

Check of the set-up
~~~~~~~~~~~~~~~~~~~

``make tech-check`` (``tests/tech/``) holds the set-up to the installed kit.
It checks that ``flow/tech/sg13g2.tcl`` sets each of its settings and equals
the generator's output, and that ``flow/tech/sg13g2_correlated.tcl`` holds an
entry for both levels. It checks that the kit's files that the generator reads
are present and the Liberty units are kilohm and picofarad, that every cell
named in a list is in the kit's Liberty and LEF with the pins that the
settings name, that the kit's don't-use lists are all in ``tech_dont_use``,
and that the hold, clock-tree, tie and buffer cells lie outside the kit's
don't-use lists.

It then holds the tracks and the wire and via values to the references under
Kit references, with parsers of its own rather than those of
``flow/tech/reference.tcl``. On each axis the tracks must lie on the kit's
grid at a multiple of its pitch. The layer and via values of the set-up and of
each level may not lie below their floors, with an allowance of 1e-5 for
values written to six figures. A reference file that cannot be read, or a line
of it that cannot be parsed, fails the check. Every item is printed with its
value, its reference and their ratio.

``make tech-check-bad`` runs the check on a loosened copy made by
``tests/tech/loosen.tcl``. The copy adds ``sg13g2_sighold`` to the hold
buffers, lowers the partition's TopMetal2 capacitance and Metal2 resistance by
a fifth, and lowers its Via1 resistance to a tenth, as ``VIAS_R`` gives it.
The target passes only when the committed set-up passes and the copy fails on
these four items and on its difference from the generator's output, and on no
other item.

Liberty and extraction at the corners
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every session of the flow reads the kit's standard-cell Liberty of each
corner that it loads, ``sg13g2_stdcell_CORNER.lib`` under ``PDK_ROOT``,
revision 0.1.4. Since release 1.3 the sign-off configurations of both levels
name the same three files by ``[[corner]]`` entries with ``lib``, written
with ``$PDK_ROOT`` so that the repository names no machine path. The
sign-off, the flow, the partition's timing views and flat timing therefore
read one revision, and the sign-off's own copy of revision 0.1.3 is no
longer read. The records under Delay calculation against the sign-off give
what the two revisions changed.

``make extract`` runs ``flow/lib/extract.tcl`` in a session of its own on a
routed database. OpenRCX extracts it once with the kit's pattern rules, which
hold a nominal corner only, and the script writes three files from that one
extraction.

==================== ======================================= =====================
file                 capacitance of every net                written after
==================== ======================================= =====================
``STAGE.spef``       nominal                                 the extraction
``STAGE_slow.spef``  1.12 of nominal                         ``adjust_rc`` by 1.12
``STAGE_fast.spef``  0.88 of nominal                         ``adjust_rc`` by 0.88
==================== ======================================= =====================

The factors are those of the sign-off's extraction with the same rules.
``adjust_rc`` scales the extracted values and does not compound, so each
call takes its factor against nominal. Releases 1.0 to 1.2 divided the fast
factor by the slow one and so wrote their fast files at 0.786 of nominal.

Release 1.3 keeps the databases of release 1.2, and the released stages are
not run again on the corrected extraction. The Makefile keeps both apart
with the list ``RELEASED_EXTRACTIONS``, which names the extractions that
feed a released stage, and every other extraction takes the corrected
factor. The last line of each extraction's list of inputs names its factor,
``released`` or ``corrected``, so that a change of factor extracts again,
and a released stage that reads the file still rebuilds byte for byte.

============================================= =========== =========================================
extraction                                    fast factor read by
============================================= =========== =========================================
``build/mer_part_base/10_detail_route``       released    the repair stage of release 1.0's partition
``build/mer_part_base/final``                 released    that partition's views, on which the top
                                                          is built
``build/mer_top/10_detail_route``             released    the top's repair stage
``build/mer_top/12_fill``                     corrected   the top's routed ECO, which reads the
                                                          nominal and slow files only
``build/mer_part/final``, ``build/mer_top/``  corrected   the partition's views for the top's
``final``                                                 sign-off and the hand-off, flat timing,
                                                          the clock report and the IR shares
============================================= =========== =========================================

A new block has no released stage, so the list names nothing of it and all
its extractions are corrected. ``make stage-slack`` extracts a stage without
an extraction of its own with the corrected factor, or with the released one
when ``SLACK_EXTRACT_FAST=released`` is given.

``make spef-check`` (``tests/extraction/``) reads every SPEF in the folders
of release 1.0's partition, release 1.2's partition and the top. It holds the
total capacitance of every net of each corner file to its nominal file at
the factor that the extraction's list of inputs names, within 1e-4. A corner
file without its nominal file, a nominal file without both corner files, a
list that names no factor, a net missing from one file or a name map that
differs fails the check. ``make spef-check-bad`` holds release 1.0's
partition to the corrected factor and passes only when the check fails on its
two fast files, which are release 1.2's as that release built them, and on
no slow file.

Correlation records
-------------------

Checks and estimates
~~~~~~~~~~~~~~~~~~~~

``make rc-correlation`` compares the estimate with OpenRCX on a level's
routed database ``10_detail_route`` at the slow corner. It compares every
signal and clock net with more than 50 um of routed wire. On each layer, a
net's part of at least 10 um is estimated as the layer's capacitance per um
times the net's routed length on the layer, and its extraction is the ground
and coupling capacitance that OpenRCX gives the net's segments on that layer.
The check judges each net's estimate, the sum of its parts over every layer,
against its extraction, and the data-path delay of the 200 worst setup paths
on the global-route estimate against the same paths on the slow extraction.
It reports each layer's mean ratio and the share of its parts within 10%,
and writes each net's ratio to ``rc_net_ratios.txt`` beside its log.
``make rc-net-fit`` then fits per-layer values to those nets and gives the
share within 10% that they reach and each net's share of coupling
capacitance against its ratio. ``make rc-route-attempt`` routes a level's
database again into a folder of its own, with a third of each layer's free
tracks held back (``ROUTE_ATTEMPT=density``) or with a spacing rule on every
signal net (``ROUTE_ATTEMPT=spacing``), and makes the same comparison there.
``make stage-margins`` takes each endpoint's setup slack at placement, after
the clock tree and at global route, and its slack on the slow extraction of
the final database, in the functional mode (with ``scan_en`` at 0, as
sign-off reads it) and in the scan-shift mode.

Run r11 routed both levels with the per-level values of
``flow/tech/sg13g2_correlated.tcl`` and without global-route factors. After
r11 the global-route estimate was corrected (commit 1cbce9e) to take each
layer's capacitance times its global-route factor. The factors were written
from r11's routed databases, and the correction was judged again on those
databases. The per-layer figures do not depend on the factors and are the
same under both estimates.

The partition of run r12 B was built with the corrected estimate, and on
its routed database ``make rc-correlation`` gave 200 of 200 paths within 5%
with a mean ratio of 1.001 and a range of 0.974 to 1.041. ``make
stage-margins`` passed in both modes on the same run.

Capacitance of nets
~~~~~~~~~~~~~~~~~~~

The estimate is given at the slow corner. A ratio is estimate over
extraction, the mean and spread over the layer's parts or over whole nets,
and the length-weighted ratio is the estimate over the layer's whole
extracted capacitance per routed um.

``mer_part`` as release 1.0's chain builds it from commit ``59fb647``, run
r29, ``build/mer_part_base/reports/rc_correlation.txt``:

============ ======== =========== ====== ====== ======== ======== =======
layer        parts    estimate    mean   spread within   length-  verdict
             or nets  (fF/um)     ratio         10%      weighted
============ ======== =========== ====== ====== ======== ======== =======
Metal2       4428     0.1583      0.997  0.131  55.6%    0.999    --
Metal3       5286     0.1798      0.993  0.182  41.0%    0.981    --
Metal4       2091     0.1370      0.990  0.228  25.6%    0.958    --
Metal5       821      0.1304      1.018  0.281  17.4%    0.941    --
whole nets   5949                 0.991  0.144  51.8%             FAIL
============ ======== =========== ====== ====== ======== ======== =======

The nets' ratios run from 0.53 to 1.78. The layer means stay within 2% of
one, and about half the nets lie outside 10% on every layer. A net's ratio
follows its share of coupling capacitance, with a correlation of -0.85 over
these nets: nets with less than 0.3 of their capacitance in coupling have a
mean ratio of 1.111, and nets with 0.5 to 0.6 of it a mean ratio of 0.809.
The best per-layer values for these nets put 53.6% of them within 10%
(``make rc-net-fit``), so no choice of the set-up's values meets the target
on this layout. The top of run r31, on the values that its stages read,
puts 14.0% of its 5,297 nets within 10% with a whole-net mean ratio of
0.832, and values fit to its nets would reach 65.9%; its ratios follow the
coupling share in the same way (correlation -0.81). Run record r27 gives
the three attempts. A following block
should expect the same spread and size its stage margins from it.

Global-route factors
~~~~~~~~~~~~~~~~~~~~

The estimator's length is its routes from gcell centre to gcell centre and
the wires that it lays from the pins, over the nets compared above. Its
Metal2 exceeds the routed Metal2 by the pins' wires, which the factor removes.

=========== ========== ========== ========= ========== ========== =========
layer       partition  partition  partition top        top        top
            routed     estimator  factor    routed     estimator  factor
            (um)       (um)                 (um)       (um)
=========== ========== ========== ========= ========== ========== =========
Metal2      186293     293882     0.634     160052     233117     0.687
Metal3      312892     307981     1.016     453611     448519     1.011
Metal4      155367     158438     0.981     127626     128172     0.996
Metal5      111413     112018     0.995     478927     482126     0.993
TopMetal1                                   450        583        0.772
=========== ========== ========== ========= ========== ========== =========

Run r11's databases, ``build/LEVEL/reports/rc_correlation.txt``. The
estimator's length is the sum of the report's gcell-route and pin-wire
columns.

Path delay
~~~~~~~~~~

The ratio is the data-path delay on the global-route estimate over the same
path's delay on the slow extraction. The whole-net ratio is the global-route
estimate's wire capacitance over extraction, which the check reports and does
not judge. The columns "r11 estimate" come from the report of
``make rc-correlate-write`` on r11's routed databases, which judged the
estimate without factors before writing them
(``build/correlation/LEVEL/rc_correlate_write.log``). The columns "re-judged"
come from ``make rc-correlation`` on the same databases with the corrected
estimate (``build/LEVEL/reports/rc_correlation.txt``).

========================= ============ ============ ============ ============
figure                    ``mer_part`` ``mer_part`` ``mer_top``  ``mer_top``
                          r11          re-judged    r11          re-judged
                          estimate                  estimate
========================= ============ ============ ============ ============
paths within 5%           97.0%        100.0%       73.0%        74.0%
mean ratio                1.026        1.007        1.034        0.995
spread                    0.011        0.008        0.037        0.040
lowest and highest ratio  1.006, 1.080 0.994, 1.037 0.978, 1.108 0.940, 1.074
whole-net ratio           1.176        1.006        1.103        1.004
verdict                   FAIL         PASS         FAIL         FAIL
========================= ============ ============ ============ ============

On the top, the 52 paths still outside 5% after the correction are of two
kinds (``build/correlation/mer_top/rc_paths.txt`` and ``rc_nets.txt``,
r11's databases). The 36
from ``scan_en`` read slow, by up to 7.4%, on sparse top-level wires whose
Metal5 extracts 0.097 to 0.162 fF/um. The 16 from ``rpt_ready`` read fast,
by up to 6%, on dense ``u_stream`` nets that extract 0.23 to 0.30 fF/um. Both
kinds are estimated with the top's one Metal5 value in the table of
capacitance by layer.

Stage setup margins
~~~~~~~~~~~~~~~~~~~

Each stage's setup repair aims for the margin that the level sets in
``stage_setup_margins`` in ``flow/LEVEL/setup.tcl``, the same at both levels.
The partition's stage-margins reports of run r11 judged the endpoint lists of
r11's stages against ``build/mer_part/final.odb`` with its slow extraction.
That extraction gave a worst setup slack of 0.286 ns over 10436 endpoints in
the functional mode and 4.922 ns over 10432 in the shift mode. Run r11 has no
stage-margins report of the top.

============== ====== ============== ========== ========== ========== ========== ========== ==========
stage          margin parasitics     functional functional functional shift      shift      shift
               (ns)                  endpoints  met margin negative   endpoints  met margin negative
                                                           extracted                        extracted
============== ====== ============== ========== ========== ========== ========== ========== ==========
placement      0.15   placement      10432      10425      0          10432      10432      0
clock tree     0.10   placement      10436      10435      0          10432      10432      0
global route   0.05   global routing 10436      10431      0          10432      10432      0
============== ====== ============== ========== ========== ========== ========== ========== ==========

``mer_part``, r11, ``build/mer_part/reports/stage_margins_func.txt`` and
``stage_margins_shift.txt``. In the functional mode the worst slack was
0.086 ns after the clock tree and 0.003 ns at global route, and at placement
it equals the placement report's WNS below.

Release 1.3 records the top's margins the same way, on the endpoint lists of
its placement, clock tree and global route against its final database and
slow extraction (``make top-margins``, run r21). The final database descends
from the detailed route through the repair, fill, routed ECO and spare
stages, and the check follows that chain through the stages' lists of
inputs before it times anything. The functional mode's worst extracted
slack is +0.064 ns over 8,219 endpoints, and the shift mode's +5.170 ns over
8,217.

============== ====== ============== ========== ========== ========== ========== ========== ==========
stage          margin parasitics     functional functional functional shift      shift      shift
               (ns)                  endpoints  met margin negative   endpoints  met margin negative
                                                           extracted                        extracted
============== ====== ============== ========== ========== ========== ========== ========== ==========
placement      0.15   placement      8207       8206       0          8207       8207       0
clock tree     0.10   placement      8219       8219       0          8215       8215       0
global route   0.05   global routing 8219       8219       0          8215       8215       0
============== ====== ============== ========== ========== ========== ========== ========== ==========

``mer_top``, r21, ``build/mer_top/reports/stage_margins_func.txt`` and
``stage_margins_shift.txt``. The functional mode's worst stage slack was
-0.078 ns at placement, +0.144 ns after the clock tree and +0.159 ns at
global route. The partition's margins, read again in run r21 on the
corrected extraction, pass in both modes with a worst extracted slack of
+0.070 ns and +4.863 ns, as in release 1.2, since the check reads the slow
file alone.

The flow's own stage reports time the functional constraints with
``scan_en`` free. They give the following setup WNS and TNS and worst hold
slack, at the slow and fast corners (run r11,
``build/LEVEL/reports/STAGE_timing.txt``). A WNS of 0.000 ns is the report's
figure for a stage without a failing endpoint.

================================== ========================= ========================
stage report                       ``mer_part``              ``mer_top``
================================== ========================= ========================
``detail_place``                   -0.013 / -0.013, -0.564   0.000 / 0.000, -0.459
``clock_tree``                     -0.049 / -1.295, 0.044    0.000 / 0.000, 0.099
``global_route_before_repair``     -0.414 / -20.253, 0.048   -0.382 / -9.665, 0.088
``global_route``                   -0.078 / -2.879, 0.050    0.000 / 0.000, 0.100
``detail_route``                   -0.078 / -2.879, 0.050    0.000 / 0.000, 0.100
================================== ========================= ========================

Delay calculation against the sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On r16 the flow's sessions time the top's worst path, into
``u_merge/write_data[34]``, at +0.021 ns and the sign-off at +0.152 ns.
Both run the same OpenSTA, the same constraints with the same 5% derates and
0.2 ns uncertainty, the same partition views and parasitics that agree. They
read different standard-cell Liberty. The flow reads the kit's
``sg13g2_stdcell_slow_1p08V_125C.lib`` under ``PDK_ROOT``, revision 0.1.4.
The sign-off reads its own copy of the same library, revision 0.1.3, as its
``timing/MODE/CORNER/sta.tcl`` lists it. Both give 206 input pins a
``rise_capacitance_range`` and ``fall_capacitance_range``. In revision 0.1.3
each range has one value at both ends, and in revision 0.1.4 199 pins of 75
cells have a range of real width. OpenSTA takes the upper end of the
range for late paths and the lower end for early paths. The upper end lies
a median 8.9% above the pin's capacitance, 4% to 19% on the cells of these
paths, and the lower end a median 9.3% below it.

Scratch sessions of r16's final database, loaded as the flow loads it, give
these slacks on the write path. Removing the ranges from the kit's Liberty
alone gives the sign-off's slack to 0.1 ps, and exchanging the parasitics
changes nothing.

===================================== ========================== =========== =========
standard-cell Liberty                 parasitics                 corners     slack (ns)
===================================== ========================== =========== =========
kit, 0.1.4                            flow, ``final_slow.spef``  slow, fast  +0.0213
kit, 0.1.4                            sign-off's slow extraction slow, fast  +0.0213
kit, 0.1.4, pin capacitance ranges    flow                       slow, fast  +0.1518
taken out
sign-off's copy, 0.1.3                flow                       slow, fast  +0.1518
sign-off's copy, 0.1.3                sign-off's slow extraction slow        +0.1518
===================================== ========================== =========== =========

The stages compare as follows, with the flow's session first and the
sign-off's own report second (``timing/func/slow_1p08V_125C/setup.rpt`` of
the sign-off's run, which the last row above reproduces stage for stage).
A delay is the cell's arc, and the net's delay to the next pin is given
apart where it matters. Loads are total capacitance on the stage's net.

======================= ================================ ============== ============== ========== ==========================================
path                    stage                            flow (ns)      sign-off (ns)  difference cause
======================= ================================ ============== ============== ========== ==========================================
``write_data[34]``      ``count[0]/Q``, ``sdfrbpq_1``    0.4923         0.4810         +0.0113    load 33.5 against 30.8 fF, six pins at the
                                                                                                  upper end of their ranges
``write_data[34]``      ``_413_``, ``nor2_1``            0.2614         0.2487         +0.0127    load 14.4 against 13.6 fF, and the input
                                                                                                  slew 188 against 175 ps from the stage
                                                                                                  before
``write_data[34]``      ``_0569_``, ``a21oi_1``          0.1501         0.1431         +0.0070    input slew 90 against 86 ps, load 19.6
                                                                                                  against 18.7 fF
``write_data[34]``      ``_0573_``, ``mux2_2``           0.3630         0.3540         +0.0090    input slew 226 against 216 ps, load 26.8
                                                                                                  against 25.2 fF
``write_data[34]``      ``wire805``, ``buf_4``           0.2124         0.2120         +0.0004    a wire buffer whose load is nearly all
                                                                                                  wire, 40.6 against 40.5 fF
``write_data[34]``      net ``wire1176`` to ``_0568_``   0.0663         0.0662         +0.0001    same parasitics, slightly slower driver
``write_data[34]``      data path, clock pin to ``D``    6.6197         6.5243         +0.0954    1.5%, the stages above summed, from 0.1%
                                                                                                  to 5.2% a stage on the paths compared
``write_data[34]``      launch clock at the register     3.0766         3.0520         +0.0246    late clock, upper ends on every buffer
``write_data[34]``      capture clock at the register    2.6642         2.6983         -0.0341    early clock, lower ends on every buffer
``write_data[34]``      reconvergence pessimism          0.1327         0.1081         +0.0246    the wider late-early gap on the shared
                                                                                                  tree is credited back
``write_data[34]``      setup time                       0.3792         0.3783         +0.0009    input slew at ``D``
``write_data[18]``      ``rebuffer2834``, ``buf_1``      0.3892         0.3699         +0.0193    load 56.7 against 52.7 fF
``write_data[18]``      slack                            +0.4471        +0.6221        -0.1750    data path 0.140 ns, clocks as above
``tx_code[7]``          ``fanout2055``, ``buf_1``        0.4041         0.3871         +0.0170    load 61.9 against 58.3 fF
``tx_code[7]``          slack                            +0.2143        +0.3615        -0.1472
``u_port3/link_valid``  arc ``u_part3/rpt_valid`` of the 2.5082         2.5072         +0.0010    the same view, its load 79.6 against
                        partition view                                                            78.7 fF
``u_port3/link_valid``  slack                            +5.7078        +5.7343        -0.0265    mostly the clocks
``u_part3/adc_data[6]`` input delay's reference register 3.0439         3.0554         -0.0115    the register nearest the mean arrival
                        arrival                                                                   at every loaded corner
======================= ================================ ============== ============== ========== ==========================================

The difference is therefore neither a derate nor the wire model nor the
parasitics reading. The pin capacitance of the kit's revision raises each
late stage's load, the larger output slew carries the difference into the
next stage, and the early capture clock runs faster on the same tree. Stages
that drive many gate pins gain most, and wire buffers least, which is why
r15 read the stages about 3% apart rather than a fixed factor. The partition
views of both levels were written by the flow with revision 0.1.4, so the
sign-off times the partitions' arcs with the kit's revision and the top's
own cells with its own copy.

The input path into ``u_part3/adc_data[6]`` has the same stages in both
tools. The SDC counts port delays from the register that
``at_mean_arrival`` finds nearest the mean arrival at every corner that the
session holds. The flow's sessions hold the slow and fast corners and choose
``u_merge/g_link[2].u_link/entry_data[0][15]``, while the sign-off and flat
timing time one corner a session and choose
``u_merge/g_link[3].u_link/entry_data[2][25]``. Port paths in the flow's
stages thus read up to about 0.01 ns apart from the sign-off.

The flow's figures were the pessimistic ones, and ``make flat-timing`` held
the design to them. Release 1.3 lets the sign-off read the kit's Liberty of
each corner through ``[[corner]]`` entries in ``signoff/mer_top.toml`` and
``signoff/mer_part.toml``. On the unchanged databases of release 1.2 the
sign-off now reads the top's setup at +0.064 ns on
``u_merge/write_data[42]``, equal to flat timing, and its hold at +0.051 ns
on ``u_merge/g_link[0].u_link/entry_data[1][62]``, as the scratch sessions
of r16 gave it. The partition's setup moves further, from +0.285 ns to
+0.081 ns on the divider's path from ``u_channel0/u_baseline/y1[0]`` to
``u_channel0/u_edge/u_divider1/operand_numerator[12]``, and its hold from
+0.063 ns to +0.042 ns at the memory's ``A_ADDR[4]`` (run r21).

Fast-corner extraction
~~~~~~~~~~~~~~~~~~~~~~

Up to release 1.2, ``flow/lib/extract.tcl`` wrote the slow extraction after
``adjust_rc -cc_factor 1.12 -gndc_factor 1.12`` and then the fast one after
``adjust_rc`` with 0.88 / 1.12, on the understanding that the factors
compound. They do not, since ``adjust_rc`` scales the extracted values each
time. Every ``*_fast.spef`` of both levels held 0.7857 of the nominal
capacitance on every net, where the sign-off's fast extraction holds 0.88.
Flat timing, the clock report, the repair stage's hold and the partition's
fast view all read the fast corner with about 11% less wire capacitance than
the sign-off.

Release 1.3 writes the fast file at 0.88 of nominal, as Liberty and
extraction at the corners gives it, and keeps 0.786 only where a released
stage reads the file. The figures below read the released databases with
each fast file. The left column is release 1.2's run at commit ``33521f0``
and, for the repair stage, ``make stage-slack`` on its output extracted with
the released factor; the right column is run r21.

========================================================= ============== ==============
figure                                                    fast at 0.786  fast at 0.88
========================================================= ============== ==============
flat hold, functional mode, fast corner (ns)              +0.045         +0.049
flat setup, functional mode, fast corner (ns)             +2.497         +2.468
clock report, fast corner, core clock over the die (ns)   0.899 to 1.313 0.923 to 1.358
repair stage's output, ``mer_part``, worst hold (ns)      +0.039         +0.042
repair stage's output, ``mer_top``, worst hold (ns)       +0.065         +0.051
========================================================= ============== ==============

The repair stage left no hold miss that the lighter file hid. Its worst hold
path at the top, into ``u_merge/g_link[0].u_link/entry_data[1][62]``, has
0.014 ns less than the stage read, and the partition's worst, at its memory's
``A_ADDR[4]``, 0.003 ns more. The routed ECO and the spare stages after the
repair did not move that path at the top, where the sign-off reads +0.051 ns
on it in run r21. Flat setup at the slow corner and the slow and nominal
files are unchanged.

Wire capacitance of the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~

On r16's routed database ``make rc-correlation BLOCK=mer_top`` reads whole
nets at 0.832 of extraction with the estimate's per-layer values on the
routed lengths, and 0.839 with the global-route estimate itself. The
global-route lengths are not the cause. The estimator lays within 0.2% of
the routed length on Metal3 and Metal5, and r16 measures Metal2's factor at
0.700 against the 0.687 held. The capacitance per um is the cause. The
top's values were measured on databases of r11's floorplan, whose strip
above the partitions was about 348 um tall. On r15 and r16 the strip is
204 um tall, and 96% of the top's Metal3 and all of its Metal5 run there. A
single value per layer cannot follow the coupling between neighbouring
wires, which grows with the share of the layer's tracks in use. Counted
from the routed database over tiles of 20 um, the extracted capacitance at
the slow corner is as follows.

================ ============ ================= ================ ============
layer            tracks in    routed length     extracted        estimate
                 use          (um)              (fF/um)          over
                                                                 extraction
================ ============ ================= ================ ============
Metal3           below 10%    20,064            0.135            1.349
Metal3           30% to 40%   29,859            0.204            0.890
Metal3           60% to 70%   145,016           0.245            0.743
Metal3           70% to 80%   166,422           0.256            0.709
Metal5           below 10%    9,788             0.159            1.271
Metal5           60% to 70%   106,713           0.250            0.806
Metal5           70% to 80%   136,647           0.260            0.776
================ ============ ================= ================ ============

The estimate, 0.182 fF/um on Metal3 and 0.202 fF/um on Metal5 at the slow
corner, meets extraction where about a quarter of the tracks are in use.
On r16, 72% of the top's Metal3 and 76% of its Metal5 run where more than
half are. By net class the merge's nets under the report buffers, the
clock tree's nets and the sequencer's nets read lowest, at 0.72 to 0.81,
and the report stream's nets read 0.875.

Writing the top's entry again from r16 would set the per-layer means to
one. The candidate values, judged by ``tests/correlation/rc_correlation.tcl``
with ``RC_SETTINGS`` on r16's routed database in a scratch folder, give:

=================================== ================= =================
figure                              held values       r16's values
=================================== ================= =================
Metal3, Metal5 capacitance (fF/um,  0.1623, 0.1801    0.2038, 0.2084
nominal)
whole-net mean, per-layer estimate  0.832             0.989
whole-net mean, global-route        0.839             0.997
paths within 5%                     77.5%             54.5%
mean path ratio, spread             0.973, 0.051      1.030, 0.049
=================================== ================= =================

The whole-net mean ratio would move to 0.989, and the paths would fail
further. The 200 worst
paths of the new estimate are the report stream's paths from ``rpt_ready``,
whose sparser nets it now reads up to 12% slow. The spread of about 5%
between paths is the spread of track use in the strip, and no single value
per layer brings the top's 200 worst paths within 5%.

Release 1.3 judges the top's correlation on its released routed database,
``build/mer_top/10_detail_route.odb``, and its own extraction (run r21).
That database is r15's, which r20 and the release runs rebuilt byte for
byte. It holds the routes of the nets that the estimate timed, before the
repair, the fill, the routed ECO and the spares. The values are fit and
judged on that same database, so that each layer's mean ratio of 1.000
holds by construction. ``make rc-correlate-write BLOCK=mer_top
CORRELATED_TECH=tests/correlation/mer_top_correlated.tcl`` writes them into
a file that no stage reads, and ``make rc-correlation BLOCK=mer_top
RC_SETTINGS=tests/correlation/mer_top_correlated.tcl`` judges them. The
released top's stages were built with the held values and were not run
again with the new ones, and ``flow/tech/sg13g2_correlated.tcl`` is
unchanged. The derivative judges its own values on a new layout.

Three attempts followed the fit, each from the paths that it left outside
5%. The first fit Metal3 on the nets of the 200 worst paths alone, each net
weighted by the paths through it. The second kept the fitted values and
lowered Metal3's global-route factor, so that global routes read Metal3 at
the report stream's extracted value. The third raised Metal5's factor as
well, since the paths still outside use Metal5 and the report stream does
not. The attempts' values are scratch files of run r21 and are not
committed.

========================== ========== ========== ========== ========== ==========
figure                     held       fitted     attempt 1  attempt 2  attempt 3
========================== ========== ========== ========== ========== ==========
Metal3 capacitance (fF/um, 0.1623     0.2038     0.1773     0.2038     0.2038
nominal)
Metal3, Metal5 global-     1.011,     0.998,     0.998,     0.808,     0.808,
route factor               0.993      1.002      1.002      1.002      1.346
layer means within 10%     2 of 5     5 of 5     4 of 5     5 of 5     5 of 5
whole-net mean             0.832      0.989      0.904      0.989      0.989
paths within 5%            77.5%      54.5%      74.0%      79.0%      83.0%
lowest and highest ratio   0.850,     0.926,     0.887,     0.858,     0.900,
                           1.040      1.124      1.068      1.048      1.073
========================== ========== ========== ========== ========== ==========

The best figure, 83.0%, is a compensation and not a capacitance. Metal5
reads 35% above its extraction there, and both factors of attempts 2 and 3
leave their meaning, routed length over estimated length, and were tuned on
the paths they are judged on. Attempt 2's 79.0% is the best figure with
values that stand for the wires, and neither goes into the flow. What limits
every attempt is Metal3. On the merge's ``write_data`` paths, the capture
paths and the sequencer's, 51% to 64% of the wire is Metal3 at 0.216 to
0.222 fF/um, and on the report stream's paths from ``rpt_ready`` Metal3
extracts at 0.169 fF/um. Each group alone would read within about 1% at its
own value, and under any one value they lie 0.10 to 0.15 apart, which is
wider than the 5% window. The path judgement of the top therefore stays
open in ``signoff/pending`` as a project row, ``rc-correlation:mer_top``.

A later block's set-up measures its values on a routed database of the
floorplan that it will release and runs the block again with them, keeps
the track use of its timing-critical routing even and below about half, by
floorplan area and the layer adjustments of global routing, and otherwise
judges its paths by class and leaves the closure to repair on extraction,
with stage margins that cover the measured spread.

Correlating a following block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The checks do not build a database or an extraction, so that a check never
starts a flow stage. A block ``B`` is correlated in this order.

1. ``make route BLOCK=B`` and ``make extract BLOCK=B
   EXTRACT_STAGE=10_detail_route`` build the routed database and its nominal,
   slow and fast extractions. The extraction must be made from that database,
   which the checks verify through the stage's list of input checksums.
2. ``make rc-correlate-write BLOCK=B`` writes the block's entry in
   ``flow/tech/sg13g2_correlated.tcl`` and reports the judgement of the
   estimate it ran with. ``RC_WRITE_LAYERS`` narrows the layers written.
3. ``make rc-correlation BLOCK=B`` judges the written values on the same
   routed database and writes ``build/B/reports/rc_correlation.txt``.
4. The block is run again with its entry, from ``2_scan_replace`` through
   ``make final``, then ``make extract BLOCK=B EXTRACT_STAGE=final`` and
   ``EXTRACT_STAGE=10_detail_route``. ``make rc-correlation BLOCK=B`` is run
   again on the new routed database.
5. ``make stage-margins BLOCK=B`` writes the endpoint lists of
   ``7_detail_place``, ``8_clock_tree`` and ``9_global_route`` and judges them
   against ``final.odb`` and ``final_slow.spef``. All four must come from one
   run, which the check verifies by checksum, and the block needs
   ``constraints/B.func.sdc`` and ``constraints/B.shift.sdc``. Without
   ``stage_setup_margins`` in ``flow/B/setup.tcl`` the check takes 0.10,
   0.05 and 0.0 ns.

``make rc-correlation-bad`` and ``make stage-margins-bad`` run the two checks
on a Metal3 capacitance cut by a fifth and on an extraction scaled threefold,
and pass only when the checks fail there. ``stage-margins-bad`` needs the
endpoint lists of step 5.

The block's correlation is accepted when these hold.

* Every compared net's estimate is within 10% of its extraction.
* Each of the 200 worst setup paths is within 5%.
* No endpoint that met its stage margin has a negative extracted slack, in
  either mode.

The ECO stage
-------------

Repair on the extracted database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make repair`` runs ``flow/lib/extracted_repair.tcl``, the stage
``11_extracted_repair``. It loads ``10_detail_route`` at the slow and fast
corners with the clock tree built and reads that database's slow and fast
extractions, which are made in a session of their own because
``extract_parasitics`` drops the router's patches. It writes the slew,
capacitance and fanout violators and the 20 worst hold paths to
``extracted_repair_before.txt`` and records the violation counts and the
worst setup and hold slack.

When a limit is broken or either slack is negative, the stage runs one round
of repair. It releases the hold buffers, routes the design globally again with
the level's layer adjustments, since a database read from disk has no global
routes to rebuffer along, and runs the repair inside ``eco_round``.

* Broken limits are repaired by ``repair_design`` with 20% slew and
  capacitance margins, the level's ``route_max_wire_length`` where it sets
  one, and ``sg13g2_buf_1`` and ``buf_2`` out of use, since the new nets have
  no route while their drivers are sized.
* Negative setup slack is repaired by ``repair_timing -setup`` with a margin
  of 0.05 ns by sizing and pin swaps alone. Buffering on a routed database
  stops on nets whose global route misses a pin (RSZ-0074).
* Negative hold slack is repaired by ``repair_timing -hold`` with a margin of
  0.02 ns.

After the round the stage removes the fill, checks antennas and runs up to
``route_antenna_iterations`` rounds of diode insertion with
``sg13g2_antennanp`` and detailed routing, whose violations go to
``extracted_repair_drc.rpt``. In every case it then writes
``extracted_repair_antennas.txt``, ``extracted_repair_check.txt`` and
``extracted_repair.txt`` with the counts before repair and whether the round
ran, and saves the database. A clean extraction leaves the database as it
was.

The ECO round
~~~~~~~~~~~~~

``eco_round`` in ``flow/lib/eco.tcl`` records the master and location of
every instance and removes the fill. It opens an incremental global route,
runs the repair, then locks every placed instance that the repair left alone,
so that detailed placement moves only new and resized cells. For each new or
changed instance it removes the routes of the nets on its pins, except
special nets and held nets. It closes the incremental global route, routes
those nets in detail with the violations in ``eco_route_drc.rpt``, places the
fill cells again and connects the supplies.

Each level's ``flow/LEVEL/eco.tcl`` sets only ``eco_held_nets``, the
patterns of nets that an ECO round never routes again.

============ =====================================================================
level        held nets
============ =====================================================================
``mer_part`` ``clk_core``, ``clk_ring`` and the tree's nets ``clknet_*``
``mer_top``  the same, and the partitions' clock feeds ``u_part*/clk_core`` and
             ``u_part*/clk_ring``
============ =====================================================================

Every stage sources ``flow/lib/eco.tcl`` and the level's ``eco.tcl`` through
``flow/lib/common.tcl``, so both are among the inputs of every stage after
synthesis, and a change to either runs the level again from scan insertion.

Clock wiring in the ECO rounds
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The held nets keep their wires out of the round's own removal, but the
router of the round still edits the wiring of clock nets that it did not
free, at their pins, and the frozen clock tree of the sign-off compares
cells, places and sinks and not wires. ``make eco-clock-wires``
(``tests/eco/``) compares each ECO stage's database with its input database.
It finds the clock nets by OpenSTA's clock network, reduces each net's wire
to a sorted list of segments, vias and patches, and reports the nets whose
wiring changed. It times both databases on their own extraction at the slow
and fast corners, made in the session as ``make extract`` makes it, and
reports the largest change of propagated clock arrival at the loads of the
changed nets. Changed wiring is reported and does not fail the check, which
fails only where it cannot compare: a missing database, no clock net, a load
without an arrival or an extraction without wire capacitance on a routed
clock net. ``make eco-clock-wires-bad`` destroys one clock net's wire, adds a
stub to another and renames a third in a copy of ``14_scan_eco``, and passes
only when a comparison in which no clock wire may change fails on those
nets alone.

The stages of release 1.2, in run r21:

=============================== ========== ======= ===================== ======================================
stage, against its input        clock nets changed largest change, slow, load
                                           wiring  fast (ns)
=============================== ========== ======= ===================== ======================================
partition ``13_functional_eco`` 986        72      +0.017, +0.007        ``u_config/u_handshake/``
against release 1.0's final                                              ``staged_data[102]``
partition ``14_scan_eco``       986        42      +0.004, +0.003        ``u_config/g_channel[0].``
against release 1.1's final                                              ``u_channel_config/pending_limit[2]``
partition ``15_spares``         986, 1007  90      +0.026, +0.009        ``u_channel0/u_cfar/left_window[79]``
top ``13_routed_eco``           875        1       +0.000, +0.000        ``clkbuf_leaf_2_clknet_core_top``
top ``14_spares``               875, 893   33      +0.084, +0.024        ``u_port0/link_data[49]``
=============================== ========== ======= ===================== ======================================

The spare stages' changes come mostly from the leaves that feed the
clusters' buffers: the top's ``clknet_leaf_71_clknet_core_top_regs`` grew
from 29.0 um to 860.6 um, and the partition's
``clknet_leaf_181_clk_core_regs`` from 19.7 um to 196.8 um. The 21 and 18
nets added are the clusters' own clock nets. The sign-off of each stage
timed its result, so these changes are inside its slack figures.

Edits on the routed database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A level with a file ``flow/LEVEL/routed_eco.tcl`` runs the stage
``13_routed_eco`` (``make eco``) between fill and the final database, and
``final`` loads that stage instead of ``12_fill``. Only ``mer_top`` has such a
file. It sets the stage's two margins.

============================== ================================================== ======
setting                        meaning                                            top
============================== ================================================== ======
``routed_eco_setup_margin``    flat setup slack, in ns, below which a path is     0.02
                               mended
``routed_eco_antenna_margin``  percentage by which the cumulative antenna ratios  15
                               are tightened for the stage's diode repair
============================== ================================================== ======

Besides ``12_fill``, the stage reads the slow corner of that database's own
extraction, ``12_fill_slow.spef``, which ``make`` writes with
``flow/lib/extract.tcl`` in a session of its own, and the final netlist and
slow extraction of the partition that the top is built on,
``build/mer_part_base/final.v`` and ``final_slow.spef``. All of them are
among the stage's inputs, so a new partition or a new ``12_fill`` runs the
stage again. The stage stops unless
the extraction's list of input checksums names the database that it loads.

Buffers to size
^^^^^^^^^^^^^^^

The stage, ``flow/lib/routed_eco.tcl``, loads ``12_fill`` at the slow and fast
corners, writes its netlist without the fill cells to ``12_fill.v``, and runs
the query ``flow/lib/routed_eco_query.tcl`` in an OpenSTA session of its own.
The query loads the top and the four partition copies as the flat-timing
check does, with ``tests/timing/flat_design.tcl``, in the functional mode at
the slow corner, and it stops on a missing file or an unannotated driver as
that check does. It then mends the paths below the setup margin, the worst
path first, in these steps.

1. It takes the top's buffers on the worst path below the margin that no
   earlier step has taken, and keeps those of the weakest drive strength.
2. It sizes each of them, from the endpoint back, because a buffer's best
   size depends on the input load of the buffer after it. A buffer gets the
   size of the kit, outside the don't-use and hold-buffer lists, that gives
   the highest slack at the driver of its input. That slack is the worst of
   every path that the buffer's delay or its input load can change. A larger
   size must gain 1 ps, and a buffer that no size improves keeps its master.
3. It times the design again and repeats from the first step until no path
   lies below the margin.

The query sizes buffers alone. A buffer carries no logic, and the repair
stage has already sized the gates on the top's own timing. A path below the
margin without a buffer left to size stops the query and the stage. Cells
inside a partition cannot be sized at the top, so a partition's own path
below the margin stops the stage as well.

The query writes its steps to ``routed_eco_query.txt``, and the edits, each
cell with the master that it has and the master that it gets, to
``routed_eco_edits.txt``. It writes the edits only when it ends without a
failure. The stage stops on a line of that file that it cannot parse, and on
a cell that is missing or has another master in the database.

The round
^^^^^^^^^

The stage routes globally with the level's layer adjustments and replaces
each master inside ``eco_round``. In the same round it removes the fill,
tightens every layer's cumulative antenna ratio by the antenna margin, runs
one round of ``repair_antennas`` with ``sg13g2_antennanp``, routes in detail,
checks again at the tightened ratios, puts the kit's ratios back and checks
once more, places the fill and saves the database. A database with no path
below the setup margin and no net within the antenna margin runs no round
and is saved as it was loaded.

The ratios are tightened in the session alone because ``repair_antennas``
applies its ``-ratio_margin`` to the partial ratios only, and every metal
rule of the kit is cumulative. OpenROAD's check also leaves each gate's
Metal1 out of the cumulative ratio, which the kit's deck counts.

The query's slack after sizing is an estimate on the input's routes. The
round routes every net on a resized cell's pins again, and flat timing of
the final database (``make flat-timing``) gives the figure that counts.

The stage writes ``routed_eco.txt`` with the flat setup slack and the
endpoints below the margin before sizing, the buffers sized, the estimate
after sizing, whether the round ran, the nets within the antenna margin
before and after the repair, the diodes inserted and the violations left at
the kit's ratios. The nets themselves are in
``routed_eco_antennas_margin.txt``, ``routed_eco_antennas_margin_after.txt``
and ``routed_eco_antennas.txt``, the router's violations in
``routed_eco_drc.rpt``, and the placement check in ``routed_eco_check.txt``.
The round's own ``eco_route_drc.rpt`` replaces the repair stage's.

Functional ECO on a released database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A functional change after a release is made on the released final database
rather than by running the level again. Release 1.1's partition is built so.
Release 1.0's partition is rebuilt in ``build/mer_part_base`` from the RTL
of that release, which is the current RTL with the change request taken
back by ``flow/mer_part/release_1.0_rtl.patch``. The folder
``build/mer_part_11`` then holds the changed RTL's synthesis and the stage
``13_functional_eco``, which ``final`` loads in place of ``12_fill``. The
Makefile sets ``ECO_BASE`` to the released folder for ``build/mer_part_11``,
and builds that folder first when its inputs have changed. The top is built
on release 1.0's partition: the Makefile sets ``HARDENED_DIR`` to the
released folder for the top's stages, whose views, netlist and extraction
they read from there, and only the top's GDS is streamed with the partition
of ``build/mer_part``, which is release 1.2's.

No tool computes a functional patch, so the stage draws one in two
sessions. ``flow/lib/eco_cones.tcl`` links the resynthesized netlist, takes
out its synthesis buffers as the scan stage does, and compares its registers
with those of the released netlist. Registers that the released netlist
lacks are new, and each of them must match a pattern of
``eco_added_registers``. Registers whose next state the change alters are
named by ``eco_changed_registers``. The script then follows the fan-in cone
of each new and changed register back to registers, clock gates, memories
and ports, and fails if a register outside the cones reads a new register.
It writes ``functional_eco_patch.tcl`` with the cone's cells and nets, each
cone input given as a released register's pin or a port. A new register
takes its clock and reset from a released register that shares both in the
resynthesized netlist, so that it hangs on the built trees.

``flow/lib/functional_eco.tcl`` loads the released final database at the
slow and fast corners, routes it globally, and makes the patch inside
``eco_round``. Cone cells get the resynthesized names with ``eco_`` before
the last part, new registers keep their names, and each changed register's
data pin moves to its new cone. A new register's clock and reset go to the
leaf of its sibling's tree nearest to the sibling that has room under the
fanout limit of 8, found by following the tree up through its buffers and
down again. Gates that are left without a load are removed with their
diodes, back to the registers. A data net that the patch takes over the
fanout limit hands its new loads, and as many released ones as it must, to
an ``sg13g2_buf_2``. A new cell starts at the
mean place of the cells that it connects to, and the legalizer moves it from
there with every released cell locked. The routes of every net that gained
or lost a pin are taken out, clock leaves that gained a register among
them, and the round routes them again. The stage then runs up to
``route_antenna_iterations`` antenna rounds, places the fill, and writes
``functional_eco.txt`` with the registers, the cells added and removed and
the nets routed again. The scan chains are the released ones, since the ECO
adds no scan cell, and the stage copies ``scan_chains.txt`` from the
released folder.

============================== ==================================================
setting of ``flow/LEVEL/``     meaning
``functional_eco.tcl``
============================== ==================================================
``eco_changed_registers``      patterns of released registers whose next state
                               the change alters
``eco_added_registers``        patterns that every new register must match
``eco_sequential_masters``     masters at which a cone ends
``eco_register_data_pins``     pins of a register whose cones the patch copies
``eco_register_control_pins``  pins that a new register takes from its sibling's
                               trees
``eco_max_fanout``             loads of a net at most, 8 as the constraints set
``eco_fanout_buffer``          the buffer of a data net over the limit
============================== ==================================================

Scan and spare ECO on a released database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 completes the scan of release 1.1's partition and adds spare
cells to both levels, each by ECO stages on the released database. The
Makefile sets ``SCAN_ECO_BASE`` to ``build/mer_part_11`` for
``build/mer_part``, so that the partition's ``final`` loads
``15_spares``, built on ``14_scan_eco``, which reads release 1.1's final
database. The top's ``final`` loads ``14_spares``, built on its own
``13_routed_eco``. The procedures that the three ECO stages share are in
``flow/lib/eco_cells.tcl``. They load a released database, walk a buffer
tree through the buffers that ``eco_buffer_masters`` names, find a tree's
leaf with room, and run the antenna rounds.

``flow/lib/scan_eco.tcl`` renames the fanout buffer that release 1.1's
ECO named with a leading ``./``, and its net, since a SPEF reader does not
find them under that name. Inside one ECO round it then makes each of the
functional ECO's added registers its scan twin, with the same name and
connections, and links it into a chain of its own clock. The link chosen is
the one whose two ends, a register or the chain's scan input port, add the
least wire with the new register between them, and where hold repair put
buffers on a link they stay ahead of the new register. The register's scan
enable comes from the leaf of the enable's buffer tree nearest to it with
room under the fanout limit. The same round runs the level's
``scan_eco_mend``, then routes again every net that gained or lost a pin
and the new registers' clock leaves. The stage traces every chain from its
scan input port to its scan output port on the new database, fails unless
the chains together gained exactly the linked registers, and writes the
traced lengths to ``scan_chains.txt`` and the links to ``scan_eco.txt``.

``flow/lib/spares.tcl`` places clusters of spare cells at the centres of a
grid over the level's region and leaves out the places that fall on a
memory, a partition or the halo around one. Each cluster holds the mix of
``flow/lib/spare_mix.tcl``, the same at both levels, named
``spare_cNN_KIND`` so that a later ECO finds them by query. Every
input but the registers' clocks is tied, through ``sg13g2_tielo`` or, for
the pins that ``spare_high_pins`` names, ``sg13g2_tiehi`` cells of the
cluster, with at most ``spare_tie_fanout`` pins on a tie, and every output
is left open. The cluster's registers are clocked through its own buffer,
whose input joins the leaf with room under the fanout limit, of the
ungated trees below ``spare_clock_roots``, whose nearest pin lies nearest
to the cluster. A leaf is a net that a buffer drives, that a root reaches
through buffers alone, and that drives registers, and perhaps clock gates,
but no buffer, memory or partition. The stage first times the level on its
global routes, and a leaf whose registers start a path with less setup
slack than ``spare_launch_margin`` takes no cluster. The supplies are joined before the cells and their nets are
marked don't-touch, since ``global_connect`` passes over a don't-touch
cell. One ECO round places and routes the clusters with every other cell
locked, the clock nets that gained a buffer among them, and the stage
writes ``spares.txt`` with the cluster count, the mix, the spares' share of
the standard-cell area, the clock net of each cluster with the worst
launch slack of its registers, and each cluster's extent.

A metal-only change that uses a spare register needs no clock wire. It cuts
the register's data pin from its tie and joins it to the logic, and joins
its reset to the nearest reset leaf with room or leaves it tied high. The
sign-off's constraint check wants a clock on every register, which a tied
clock pin would not give, and the clusters' clock buffers and registers are
new sinks of the tree, which each level's frozen clock tree excepts.

=============================== =================================================
setting                         meaning
=============================== =================================================
``scan_eco_register_count``     registers that the scan ECO must find among the
                                functional ECO's added ones
``scan_eco_mend``               edits made in the scan ECO's round besides the
                                links
``spare_mix``                   kind, master and count of each cell of a cluster
``spare_clock_roots``           clock nets below whose ungated trees the
                                clusters' buffers join a leaf
``spare_clock_pins``            the registers' pins that the cluster's buffer
                                drives
``spare_clock_buffer``          the cluster's clock buffer
``spare_tree_fanout``           loads of a leaf at most, 8 as the constraints set
``spare_launch_margin``         least setup slack of the paths that a leaf's
                                registers start, 0.5 ns
``spare_high_pins``             input pins tied high, all others tied low
``spare_tie_fanout``            pins on one tie cell at most
``spare_grid``                  columns and rows of the grid
``spare_halo``                  distance kept from memories and partitions, in um
``spare_region``                procedure that gives the region of the grid
``spare_max_distance``          farthest a register may lie from a spare cell, in
                                um, as ``make spare-distance`` checks it
=============================== =================================================

The scan settings are in ``flow/mer_part/scan_eco.tcl``. The mix, the
registers' pins, the clock buffer and the fanouts are in
``flow/lib/spare_mix.tcl``, and the roots, the grid and the distance in
``flow/LEVEL/spares.tcl``.

Run records of r19 and r20
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2's ECO stages ran on release 1.1's databases, the partition's
rebuilt in ``build/mer_part_11``. The records
``runs/r19-partition-scan-spares.rst`` and ``runs/r20-top-spares.rst`` give
the attempts before these figures.

=================================== ===================== =====================
figure                              ``mer_part`` (r19)    ``mer_top`` (r20)
=================================== ===================== =====================
registers linked into chains        9                     none
spare clusters                      21                    18
spare cells' share of cell area     1.35%                 1.78%
cells added, removed, resized,      400, 1, 9, 8, 354     342, 0, 0, 0, 183
moved, nets rerouted (sign-off)
antenna rounds                      1 and 0               0
setup, slow, 1.1 to 1.2 (sign-off)  +0.202 to +0.285 ns   +0.253 to +0.249 ns
hold, fast, 1.1 to 1.2 (sign-off)   +0.062 to +0.063 ns   +0.075 to +0.074 ns
run time at 8 threads               15 and 10 minutes     6 minutes
=================================== ===================== =====================

Runs r19 and r20, ``build/mer_part/reports/scan_eco.txt``,
``build/LEVEL/reports/spares.txt`` and the sign-off runs' ``report.json``.

Run record of r17
~~~~~~~~~~~~~~~~~

The report limit of release 1.1 changed 13 registers of the partition. The
record ``runs/r17-partition-functional-eco.rst`` gives the first attempt,
whose new registers broke the fanout limit, and the fix.

=================================== ==========================================
figure                              ``mer_part``
=================================== ==========================================
registers new, changed              9, 4
cells added                         56: 43 of the cones, 9 registers and 4
                                    fanout buffers
cells removed                       10
nets routed again                   93 by the stage, 222 by the sign-off's
                                    count
router violations                   381 at the first iteration, 0 after the
                                    fourth
antenna rounds                      1
setup, slow (sign-off)              +0.248 ns before, +0.202 ns after
hold, fast (sign-off)               +0.062 ns before and after
run time                            16 minutes at 8 threads, with the
                                    partition's final stage and views
=================================== ==========================================

Run r17, ``build/mer_part/reports/functional_eco.txt`` and
``build/mer_part/logs/13_functional_eco.log``.

Run record of r16
~~~~~~~~~~~~~~~~~

The top's edits size eight buffers on the paths into the merge's write
registers, which flat timing read 0.004 ns short on r15, and the margin is
15%. The record ``runs/r16-top-routed-eco.rst`` gives the causes.

=================================== ==========================================
figure                              ``mer_top``
=================================== ==========================================
cells sized                         3 ``sg13g2_buf_1`` and 5 ``sg13g2_buf_2``,
                                    to ``buf_2`` or ``buf_4``
nets within the margin, before      21
diodes inserted                     29, in the ECO round
nets within the margin, after       0
antenna violations at the kit's     0
ratios, after
router violations                   368 at the first iteration, 0 after the
                                    fourth
flat setup, func slow               -0.004 ns before, +0.021 ns after
strict antenna deck                 3 nets before, 0 after
run time                            47 minutes at 8 threads
=================================== ==========================================

Run r16, ``build/mer_top/reports/routed_eco.txt``, the reports named above
and ``build/mer_top/logs/13_routed_eco.log``.

Run record of r11
~~~~~~~~~~~~~~~~~

============================= ============================= ===============================
figure                        ``mer_part``                  ``mer_top``
============================= ============================= ===============================
slew violations before        0                             2, 1.01 ns against 1.00 ns at
                                                            ``antenna_hardened_122/A`` and
                                                            ``u_part0/scan_mode``
capacitance violations before 0                             0
fanout violations before      0                             0
worst setup slack before      0.027 ns                      0.005 ns
worst hold slack before       0.033 ns                      0.062 ns
repair round run              no                            yes, ``repair_design`` only
cells changed                 none                          24 buffers inserted on 24 long
                                                            wires, none resized
antennas after the round      0 (the stage's check)         2 nets, 2 diodes inserted, then 0
routing DRC after             no round, so no report        0 in ``eco_route_drc.rpt`` and 0
                                                            in ``extracted_repair_drc.rpt``
============================= ============================= ===============================

Run r11, ``build/LEVEL/reports/extracted_repair.txt`` and
``extracted_repair_before.txt`` for the figures before repair,
``eco_route_drc.rpt``, ``extracted_repair_drc.rpt``,
``extracted_repair_antennas_0.txt`` and ``extracted_repair_antennas.txt`` for
the top's routing and antennas, and the stage log
``build/mer_top/logs/11_extracted_repair.log`` for the cells changed and the
diodes. The partition's ``eco_route_drc.rpt`` is older than r11's repair stage
and is not from r11. The stage reports no violation counts or slack after the
round.

Starting a new block
--------------------

The block that follows Coupar-MER on this process starts from release 1.3's
set-up. This section gives what it takes over unchanged, what it measures on
its own floorplan before it trusts its timing, the order of the commands, and
the known limits of the set-up with the runs that show them.

What the block inherits
~~~~~~~~~~~~~~~~~~~~~~~

================================ ==========================================================
item                             where it is and what it holds
================================ ==========================================================
technology set-up                ``flow/tech/sg13g2.tcl``, written by ``make tech`` from the
                                 kit and held to it by ``make tech-check``: the site, the
                                 corners, the don't-use, hold, clock, tie, fill and decap
                                 cells, the tracks, the routing layers Metal2 to TopMetal2
                                 and the rail layer Metal1
standard-cell Liberty            the kit's revision 0.1.4 of each corner, read by every
                                 stage, the views, flat timing and, by ``[[corner]]``
                                 entries, the sign-off
extraction and its corners       OpenRCX with the kit's pattern rules, nominal, slow at
                                 1.12 and fast at 0.88 of nominal, all corrected for a new
                                 block (Liberty and extraction at the corners)
flow library                     ``flow/lib``: the stage scripts, ``common.tcl`` with the
                                 loading of a stage at its corners, the scan insertion and
                                 the views written one corner a session
ECO and spare stages             ``eco.tcl``, ``eco_cells.tcl``, ``eco_cones.tcl``,
                                 ``functional_eco.tcl``, ``scan_eco.tcl``, ``spares.tcl``
                                 and ``spare_mix.tcl`` in ``flow/lib``
project checks                   ``tests/``: flat timing, the clock report, IR shares,
                                 correlation and stage margins, scan and reset
                                 simulations, spare distance, the strict antenna deck, the
                                 SPEF check, the ECO clock wiring and the hand-off views
================================ ==========================================================

What the block measures itself
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The per-layer wire values and the global-route factors of a level hold only
for the floorplan that they were measured on. The top's values, measured on
r11's strip of about 348 um, read whole nets at 0.832 of extraction on the
released strip of 204 um (r15), so a block measures its own.

* Per-layer resistance and capacitance, and the global-route factors, on a
  routed database of the floorplan that it will release.
* The correlation of the estimate with extraction, judged as under
  Correlating a following block.
* Its stage margins against extracted slack, in every sign-off mode.
* The distance from its registers to the spare cells, once its spare grid
  is set.

Order of commands
~~~~~~~~~~~~~~~~~

1. ``make tech-check`` on the installed kit.
2. The block's own files: ``flow/B/setup.tcl``, ``floorplan.tcl``,
   ``clock.tcl`` and ``eco.tcl``, ``constraints/B.func.sdc`` and
   ``B.shift.sdc``, and ``signoff/B.toml`` with the three ``[[corner]]``
   entries of the sign-off configurations here.
3. ``make place BLOCK=B`` and ``make check BLOCK=B``, then
   ``signoff run signoff/B.toml --early build/B/7_detail_place.odb``.
4. ``make route BLOCK=B`` and ``make extract BLOCK=B
   EXTRACT_STAGE=10_detail_route``.
5. ``make rc-correlate-write BLOCK=B`` and ``make rc-correlation BLOCK=B``.
   ``flow/tech/sg13g2_correlated.tcl`` is an input of every stage of every
   level, so writing the block's entry there runs every other level in that
   tree again. ``CORRELATED_TECH`` on the command line writes a file that no
   stage reads, to be judged through ``RC_SETTINGS`` first.
6. ``make final BLOCK=B`` from ``2_scan_replace`` with the block's entry,
   ``make extract BLOCK=B EXTRACT_STAGE=final`` and ``EXTRACT_STAGE=``
   ``10_detail_route``, and ``make rc-correlation BLOCK=B`` again.
7. ``make stage-margins BLOCK=B``, and ``make spef-check`` with the block's
   folder added to ``SPEF_DIRS`` in ``tests/extraction/rules.mk``.
8. ``signoff run signoff/B.toml``, then the project checks on the final
   database.

Known limits
~~~~~~~~~~~~

=================================================== ===================================================== ====
limit                                               measured                                              run
=================================================== ===================================================== ====
one capacitance per layer does not follow the       the top's 200 worst paths: 77.5% within 5% on the     r15,
coupling of a dense strip                           held values, 83.0% at best after three attempts       r21
the kit's Liberty gives input pins capacitance      the partition's sign-off setup +0.081 ns, against     r21
ranges, which sign-off reads since release 1.3      +0.285 ns on sign-off's own copy of revision 0.1.3
the released stages' fast extractions hold 0.786    ``make spef-check`` holds each listed file to 0.786   r21
of nominal
OpenSTA's default activity overstates power         VDD drop of both levels 1.901% on the default, 0.166% r21
                                                    on the workload, which is judged
the router of an ECO round also edits clock wires   largest arrival change +0.084 ns at the slow corner,  r21
that the round did not free                         at the top's spare stage
spare registers are clocked after the registers     up to +0.259 ns at the slow corner (top cluster       r21
around them                                         c06), +0.234 ns in the partition
the global route's database is not repeatable byte  two bytes of stored gcell data differ between two     r21
for byte                                            builds, with the same guides; the detailed route and
                                                    every stage after it are byte for byte
the kit's extra rule decks on a large GDS           the slowest two took 85 minutes each on the top's     r21
                                                    GDS and 27 and 21 minutes on the partition's
=================================================== ===================================================== ====
