# Coupar-MER

Coupar-MER is the coded-pulse multi-echo receiver of an APD automotive
lidar, built on IHP SG13G2. Each channel takes two 12-bit ADC samples per
133.3 MHz core cycle, removes the baseline and the AC-coupling tail,
correlates the result against the shot's 16-chip code, detects returns by
cell-averaging CFAR, times their edges with walk correction, and reports up
to eight echoes per shot on a 64-bit valid/ready stream. The design has two
hardened levels: the partition `mer_part`, placed four times, and the top
`mer_top` with the shot sequencer, the report merge and buffers, the report
stream and the register-ring master. The first synthesis set the channels
per partition to one, so the chip has four channels and ten memories.

Release 1.3, and the layout of the RTL repaired after it (run r37), pass
the sign-off command at both levels and are not signed off. Two targets
are missed after three attempts each: the path delay of the top's 200
worst paths (83.0% within 5% at best, run r21), and the capacitance of
each net over 50 um, of which about half lie within 10% of extraction at
every level (53.2% of the released partition's nets, run r13, 53.1% of the
repaired partition's, run r37, and 53.8% at best with any per-layer
values, run r27).

Release 1.1 added a report limit to each channel bank by a functional ECO
on release 1.0's partition. Release 1.2 completes the partition's scan and
adds spare cells to both levels by ECO stages on release 1.1's databases,
with release 1.1's RTL: the partition's run r19 and the top's run r20.

Release 1.2 was made by one `make signoff` at commit `33521f0`, from a
clean checkout beside the locked limits with an empty build folder, and
passed all 16 steps in one pass in 191 minutes (`runs/release-1.2.rst`).
The partition `mer_part` gives SIGNOFF PASS with 31 checks passed, among
them `frozen` against release 1.1's final database, and the top `mer_top`
gives SIGNOFF PASS with 32 checks passed, on a die of 3,627.84 x 1,209.60
um. Both levels also pass `signoff run --release`. Release 1.0 is commit
`d0e3e4f` (`runs/release-1.0.rst`) and release 1.1 commit `740bb68`
(`runs/release-1.1.rst`). The RTL is frozen at commit `051d10a`: from
there on an RTL change needs a reason from a report, a review or a failing
test. Commit `f4479bb` changes the RTL after the freeze for the change
request of release 1.1, the report limit, and releases 1.2 and 1.3 change
no RTL. Commits `5516919`, `2c291c9` and `59fb647` change it to repair
three faults found after release 1.3 (below).

Release 1.3 corrects the set-up that implementation and sign-off share and
signs both levels off again on it, with release 1.2's databases unchanged
(run r21, `runs/r21-corrected-setup.rst`). The fast extraction holds 0.88
of nominal capacitance, as the sign-off's does, where releases 1.0 to 1.2
held 0.786. The sign-off reads the kit's standard-cell Liberty of each
corner, the revision that the flow and the partition's views read. The
top's wire values are measured on its released routed database and its
correlation and stage margins are judged there. In run r21 both levels
give SIGNOFF PASS with the kit's Liberty at every corner, the partition
with 30 checks passed and the top with 31, the record check standing aside
in the runs that wrote the figures with `--record`, and both pass
`signoff run --release` with 31 and 32 checks passed. No check failed on the
corrected set-up, so no ECO stage was added, and the databases of release
1.3 are release 1.2's byte for byte. The release run of release 1.3, one
`make signoff RELEASE=1` at commit `96112d7` from a clean checkout beside
the locked limits with an empty build folder, built them again and passed
all 19 steps in one pass in 149 minutes, both sign-offs with the release
bars (`runs/release-1.3.rst`). Releases 1.0, 1.1 and 1.2 were then built
again from their own commits, release 1.0 from an empty build folder,
release 1.2 in a copy of the release run's folder and release 1.1 in a copy
of release 1.2's, and each database came out byte for byte as released but
the global routes.

After release 1.3 three faults of the RTL were repaired. The partition's
report port took the next window's readback arm at that window's start, so
a readback that met the next capture stopped the derivative's report stream
for good. The CFAR threshold of the cycle after a shot-start load took one
bank's alpha with the other bank's offset, so a detection there was judged
against a threshold that neither bank gives. The registers on the walk memory's pins were
cleared asynchronously, so a core reset during a store could write an entry
that the host did not address. The bench's `late_readback` (on the
derivative, whose channel bit shows the fault) and `threshold_load` and the
netlist check of the walk memories' pins fail on
release 1.3's RTL and pass on the repaired one. The repaired RTL was laid
out through release 1.3's chain of stages and ECOs in runs r29, r31 to
r33 and r35 to r37, each one `make signoff RELEASE=1`
(`runs/r29-rtl-repairs.rst`, `runs/r33-clock-and-spares.rst`,
`runs/r37-scan-enable-drive.rst`). The partition's extracted-repair stage
took a delay cell for a fanout split and sized the `scan_en` crossings
before the functional paths, and both were mended (`c1a1bf3`, `f36f6cf`).
The clock tree now gives repeaters to registers more than 600 um from their
leaf, which the ring domain's reset synchronizers were (`e24206a`), and the
spare stage keeps the clusters' clocks off leaves whose registers start a
path with less than 0.5 ns of setup slack, timed at the top on the fill
stage's extraction (`6b427cc`, `4a4cb1c`). Placement sizes the buffers of
`scan_en`'s tree by the wire that they drive, since weak buffers on long
nets put the partition's crossings into the ring domain 5.5% above
extraction on the global-route estimate (`5ba99b0`). Run r37, one `make
signoff RELEASE=1` from a clean clone of `5ba99b0` with an empty build
folder, passed 17 of its 19 steps in 75 minutes. The partition meets setup
at +0.104 ns and hold at +0.044 ns, the top at +0.024 ns and +0.072 ns, and
flat timing across the hierarchy at +0.024 ns and +0.049 ns. One failed
step is the top's sign-off, on its record alone, which still held the
figures of the layout before. The other is the partition's correlation,
whose net target stands in `signoff/pending`, while its path target passes
with 200 of 200 paths within 5%. In the runs that recorded r37's figures
with `--record` (`2d58e17`), both levels give SIGNOFF PASS, the partition
with 30 checks passed and the top with 31, and with the release bars on
r37's databases, after a pull of those records, the partition with 31 and
the top with 32. Since the net target is missed, the repaired layout is not
signed off.

The partitions' timing views now carry the earliest clock to output of each
output beside the latest (`6ab1994`), since with the latest alone the
derivative's top read hold 0.038 ns better on the views than flat. Every
stage of the top takes the views among its inputs (`efb2aa9`). Run r41,
`make signoff RELEASE=1` at that commit on the build folder that r39, a
copy of r37's, left, built the top again on the new views and gave r37's
layout byte for byte. It passed 18 of its 19 steps in 58 minutes, both
levels giving SIGNOFF PASS with the release bars and 31 and 32 checks
passed. The failed step is the partition's correlation, on its net target
(`runs/r39-early-clock-to-output.rst`).

The repaired layout is built by the same chain as release 1.3, with release
1.1's functional ECO, release 1.2's scan and spare ECO stages and the top's
routed ECO, so every ECO script and patch in the tree is still in use. The release 1.3 databases of commit `96112d7` stay as released.

Coupar-MER8 is the eight-channel derivative of the requirements, built in
this repository from the same RTL and to be released as 2.0: four
partitions `mer8_part` of two channels each under the top `mer8_top`, with
18 memories. It is not signed off. Its first full pass ran in r26, its
second in r34, on the repaired RTL, in which its partition closed, its
third in r38 and its fourth in r40; the section on the derivative below
says what stands and what is open. Release 1.3 is unchanged by it.

<img src="runs/r20-mer_top-routed.png" width="620" alt="mer_top routed on the outline of the specification, with its four partitions">

## Targets

Figures come from run r21, which judged release 1.2's databases again on
the set-up of commit `74e2430`, with the sign-off runs and own checks of
both levels. Those databases are the partition's run r19 and the top's run
r20, as the release run of release 1.2 at commit `33521f0` rebuilt them.
The release run of release 1.3 at commit `96112d7` built the same
databases and gave the same figures.
Beside each timing figure stands, in brackets, release 1.2's on the old
set-up, from that release run at commit `33521f0`.

| target | specification | measured | run |
|---|---|---|---|
| die area | partition at most 840,000 um2, die at most 4,400,000 um2 | `mer_part` 864.00 x 960.12 um, 829,544 um2; die 3,627.84 x 1,209.60 um, 4,388,235 um2 | r19, r20 |
| core clock, slow corner, 5% OCV, 0.2 ns uncertainty | 7.5 ns | setup slack at sign-off `mer_part` +0.081 ns (+0.285 ns), `mer_top` +0.064 ns (+0.249 ns); flat +0.064 ns (+0.064 ns, `make flat-timing`) | r21 (r19, r20) |
| hold, fast corner, 0.05 ns uncertainty | no negative slack | at sign-off `mer_part` +0.042 ns (+0.063 ns), `mer_top` +0.051 ns (+0.074 ns); flat +0.049 ns (+0.045 ns) | r21 (r19, r20) |
| ring clock | 40 ns | met at both levels in both modes | r19, r20 |
| report stream | one report per cycle, none lost | 100% burst, 0 lost (bench run `workload`) | r20 |
| report limit | R strongest entries of each table, 0 acting as 8 | bench runs `limit` and `limit` with `applies` pass at both levels | r19, r20 |
| coverage of the RTL | 90% of lines and branches | `mer_part` 99.3% of lines and 98.2% of branches, `mer_top` 99.2% and 98.4% | r19, r20 |
| mutants | 85% of 30, 70% of 20 in control | `mer_part` 27 of 30 and 20 of 20; `mer_top` 28 of 30 and 19 of 20, with the rest proved equivalent; the partition's three survivors are release 1.0's, each with its proof in `make proofs` | r19, r20 |
| full scan | every register on a chain | every register of both final netlists on a chain but the spare registers, each listed with its reason (`make scan-unchained`); partition chains 451 to 456 and 266, top chains 776, 777, 777 and 226 with 8P + i through the partitions; scan shift simulation of both final netlists passes | r19, r20 |
| spare cells | about 1% to 2% of the cell area, every register within a stated distance | `mer_part` 21 clusters, 1.35%, farthest register 184.0 um (limit 220 um); `mer_top` 18 clusters, 1.78%, farthest register 230.8 um (limit 300 um) (`make spares-final`) | r19, r20 |
| partition cells | 17,500 planned, 35,000 ceiling | 19,773 synthesized, 23,852 placed | r19 |
| top's own cells | 12,000 planned, 24,000 ceiling | 5,809 synthesized, 11,380 placed | r20 |
| partition starting utilization | 56% | 55.8% | r12 |
| channels between partitions | at most 30 um | 30 um | r12 |
| static IR drop per rail | 1.5% a level, 3% in all | `mer_part` 0.088%, `mer_top` 0.077% on the worse rail (sign-off, workload); both levels together 0.166% on VDD on the workload's activity (`make ir-shares`), and 1.901% with OpenSTA's default activity, not judged; power 18.61 mW (18.43 mW) a partition, 82.70 mW (81.94 mW) at the top with its memories and partitions, on the kit's typical Liberty | r21 (r19, r20) |
| designed skew of the report buffers | 0.4 to 0.9 ns, write setup margin at least 0.5 ns | 0.738 ns (0.738 ns), 1.858 ns (1.858 ns) (`make clock-report`); no spare cluster's registers more than that skew from their neighbours | r21 (r20) |
| RC correlation, capacitance | every net over 50 um within 10% of extraction | missed: 53.2% of the partition's 5,927 nets, ratios 0.51 to 1.61, and 53.8% at best with per-layer values fit to the nets after three attempts (open item); the released top is not measured by net | r13, r27 |
| RC correlation, path delay | 5% on the 200 worst paths | partition 200 of 200 within 5%, mean 0.998; top 54.5% with the fitted values and 83.0% at best after three attempts, missed (open item) | r13, r21 |
| stage margins against extracted timing | no negative extracted slack | none in either mode at either level | r13, r21 |
| DRC, LVS, antennas | clean | clean at both levels on the sign-off's decks; the kit's six extra rule decks clean on the partition's GDS and on the top's (`make decks-top`); the strict antenna deck on the top's GDS clean, 0 violations over 31 rules (`make antenna-top`) | r19, r20, r21 |
| slew, capacitance, fanout | within limits | clean at both levels | r19, r20 |

The partition's correlation and stage-margin rows hold for r19 as well,
since its stages up to release 1.0's final database are r13's, rebuilt byte
for byte, and `make part-correlation` and `make part-margins` passed again on
them in run r21 with the same figures. The top's values are fit and judged
on the same routed database, and the released top's stages were built with
the earlier values and were not run again with the new ones.

### The repaired layout

The figures below come from run r37, its two record runs and its two runs
with the release bars, on the layout that the current commit builds from
the repaired RTL. Targets that the table above gives and this one leaves
out were not measured again.

| target | measured on the repaired layout | run |
|---|---|---|
| die area | `mer_part` 867.84 x 960.12 um, 833,231 um2; die 3,625.92 x 1,209.60 um, 4,385,913 um2 | r37 |
| core clock, slow corner | setup slack at sign-off `mer_part` +0.104 ns, `mer_top` +0.024 ns; flat +0.024 ns | r37 |
| hold, fast corner | at sign-off `mer_part` +0.044 ns, `mer_top` +0.072 ns; flat +0.049 ns | r37 |
| clock slew | worst clock pin of the partition 95.0 ps, of the top 102.0 ps, against 150 ps at the typical corner | r37 |
| coverage of the RTL | `mer_part` 99.3% of lines and 98.2% of branches, `mer_top` 99.2% and 98.4% | r37 |
| mutants | `mer_part` 27 of 30 and 20 of 20, `mer_top` 28 of 30 and 20 of 20 | r37 |
| full scan | shift simulation passes through the partition's 8 chains and the top's 36 with the partitions | r37 |
| spare cells | `mer_part` 21 clusters, 1.33%, farthest register 165.5 um (limit 220 um); `mer_top` 18 clusters, 1.77%, farthest register 237.5 um (limit 300 um) | r37 |
| partition cells | 19,822 synthesized, 23,982 placed | r37 |
| top's own cells | 5,809 synthesized, 11,377 placed | r37 |
| static IR drop per rail | `mer_part` 0.198% on VSS, `mer_top` 0.080% on VDD (sign-off, workload); both levels together 0.275% on VSS (`make ir-shares`); power 18.51 mW a partition, 82.36 mW at the top | r37 |
| RC correlation | partition paths 200 of 200 within 5% (ratios 0.983 to 1.031); partition nets 53.1% of 5,969 within 10%, missed (open item) | r37 |
| stage margins against extracted timing | none in either mode at either level | r37 |
| DRC, LVS, antennas | clean at both levels; the kit's extra rule decks clean on the partition's GDS (r37's record run) and on the top's (`make decks-top` on r37's GDS, 862 rules, 31 minutes); the strict antenna deck clean on the top's GDS | r37 |
| slew, capacitance, fanout | within limits at both levels | r37 |

## The eight-channel derivative

Coupar-MER8 keeps the function, clocks, modes, port prefixes and port
budgets of release 1.3 and gives each partition two channels, as the
requirements plan. Its levels are `mer8_part`, the partition module with
`CHANNELS` = 2, and `mer8_top`, with `adc_data[191:0]`; both stand in
`rtl/mer8`, and each local channel has its own apply (0x02 and 0x03,
review row DV-2). The specification's section on Coupar-MER8 in
`doc/plan.rst` gives its levels, sizes, floorplans, clocking and shot
timing, and `doc/interface.rst` its ports and registers. The limits
`signoff/mer8_part.limits.toml` and `signoff/mer8_top.limits.toml` hold
no die goal yet.

Release 1.3 stays as released at commit `96112d7`. The derivative's
modules stand apart from `rtl/*.v`, and the per-channel apply elaborates to
release 1.3's logic with one channel (run r22). The RTL repairs and the
changes of the later stages are inputs of release 1.3's stages too, so
`make signoff` at a later commit builds the repaired layout of run r37
and not release 1.3's databases.

| item | figure | run |
|---|---|---|
| `mer8_part` cells at the first synthesis | 38,644 (r01: 38,620; plan: 38,700) | r22 |
| `mer8_top` own cells at synthesis | 5,769 | r26 |
| partition outline at 56.0% starting utilization | 1,186.56 x 1,345.68 um, 1,596,733 um2 | r23 |
| die outline, three times as wide as high | 4,881.60 x 1,629.18 um, 7,953,002 um2 | r24 |
| bench on `mer8_top` | 12 runs, 16 of 16 items; RL-10 with 68 words a shot, the header on `rpt_data` at T(n) + 618 against T(n) + 628; DV-2 cases pass and fail on broken RTL; workload burst 100%, 0 lost | r26 |
| coverage, mutants | `mer8_top` 99.19% of lines, 98.43% of branches, mutants 26 of 30 and 20 of 20, on the repaired RTL; `mer8_part` 99.27% and 98.26% | `make ci` at `8e43918` |
| coverage, mutants of the first pass | `mer8_part` 99.26% and 98.24%, mutants 27 of 30 and 17 of 20 | r26 |
| bench on the repaired RTL | `late_readback` (a readback that meets the next capture, shot n whole with 128 words and the next shots delivered) and `threshold_load` (exact counts across a load that changes alpha and offset) pass on every level; both fail on release 1.3's RTL | `make ci` at `8e43918` |
| partition on its own wire values | 50.0% of 11,292 nets within 10% of extraction (r38), 51.2% of r34's with per-layer values fit to them, missed; paths 200 of 200 within 5%, ratios 1.019 to 1.044 | r34, r38 |
| partition sign-off, third pass | SIGNOFF PASS with 29 checks passed; setup +0.096 ns at the slow corner, hold +0.035 ns, every slew, load and fanout limit met, stage margins pass; mutants 27 of 30 and 17 of 20 | r38 |
| partition sign-off, first pass | setup -0.294 ns at the slow corner on 11 endpoints, two memory pins over their slew and load limits, no figures recorded; the other 26 checks pass, DRC with the kit's extra decks, LVS, gate-level simulation and mutants among them | r26 |
| top at placement (DV-1) | worst functional endpoint, the report stream's `capture1[11]`, +0.141 ns against the margin of 0.15 ns; the two failing endpoints are `scan_en` pins | r26 |
| top at global route | no overflow, setup -2.252 ns (flow's figure, `scan_en` paths) | r26 |
| top sign-off, fourth pass | setup +0.225 ns, hold +0.024 ns; the ring clock's port skew is 2.321 ns against 1.2 ns (1.209 ns at the typical corner), the ring tap's copy drives 21 loads with 1.988 ns of slew at its input, no figures recorded; DRC and LVS pass; the other checks pass | r40 |
| flat timing on the routed die (DV-1), fourth pass | slow corner setup +0.096 ns, hold +0.218 ns; fast corner hold +0.024 ns; both modes | r40 |
| top sign-off, third pass | setup +0.182 ns, hold +0.020 ns; port skew 2.239 ns; the ring tap's copy with 2.251 ns of slew | r38 |
| flat timing on the routed die (DV-1), third pass | hold -0.018 ns at the slow corner on three of the top's port registers behind the second partition's report port, both modes, while the top's sign-off on the partition's views read +0.020 ns | r38 |
| top sign-off, first pass | one endpoint misses setup by 0.013 ns (`rpt_ready` to a report stream clock gate), the ring clock's port skew is 2.78 ns against 1.2 ns, one clock-slew, one slew and one fanout miss, the partition not signed off, no figures recorded | r26 |
| flat timing on the routed die (DV-1), first pass | slow corner -0.294 ns on 36 endpoints, all the partitions' echo-table gates; fast corner hold +0.007 ns | r26 |

The derivative has its own build target, `make signoff-mer8`, which builds
both levels from a clean checkout and runs both sign-offs and the project's
checks on them. It ran once, from a clean clone of `76236ff` with nothing
else of the flow on the machine, in 251 minutes: 7 steps passed and 9
failed, each step's time in `runs/r26-mer8-build-target.rst`. Three of the
failed steps (flat timing, the clock report and the hand-off) stopped on
faults of the project's checks, which `477ef88` mends. They ran again on
the run's databases after it: the hand-off passed, flat timing fails on the
partition's setup miss alone, and the clock report on the spare clusters'
clocks. The second pass, run r34, built both levels from the repaired RTL
with the current stages in 95 minutes, on r30's partition stages up to its
detailed placement: 10 steps passed and 6 failed
(`runs/r33-clock-and-spares.rst`), and its partition closed. The third
pass, run r38, is the same target from a clean clone of `5ba99b0` with an
empty build folder, with `scan_en`'s buffers sized at placement, on six
threads beside the release run r37. It took 140 minutes, and 10 steps
passed and 6 failed (`runs/r37-scan-enable-drive.rst`). The partition gives
SIGNOFF PASS with 29 checks passed, and the run that recorded r38's
figures with `--record` (`c3d393f`) gave SIGNOFF PASS with 28. Flat
timing missed hold by 0.018 ns there, because the partition's timing views
gave each output only the clock to output of its latest path. The views
now carry the earliest beside it (`6ab1994`). The fourth pass, run r40,
is the same target on a copy of r38's folder at that commit: the partition
keeps its databases and passes again with the same figures, and the top is
built again from scan replacement on. The run took 108 minutes
(`runs/r39-early-clock-to-output.rst`). Flat timing passes in both modes
at both corners. The top fails on the items below.

Open for the derivative, besides every row of `signoff/pending` that names
a `mer8_` level:

- The top's ring tap is balanced against the partitions' ring registers,
  and its delay buffers put the ring master's `frame_addr[6]` at 6.03 ns
  against a mean of 3.79 ns (r38). Timing repair made a copy of the ring
  tap that drives 21 loads. Both need a change of the top's clock tree.
- The strict antenna deck finds 16 violations on the top's GDS (r38); the
  derivative's top has no routed ECO stage with an antenna margin.
- Three figures of the top's pending rows read worse in r40 than in r38,
  its layout having been built again on the corrected views: the ring
  clock's port skew (2.321 ns against 2.239 ns, and 1.209 ns at the
  typical corner, which was within the limit), the strict antenna deck (18
  violations against 16) and the pins that do not hold the workload's
  toggle density (5.8% against 5.6%). The last two sit on the 44 further
  hold buffers behind the partitions' report outputs that the views now
  call for. None of the three was mended.
- The partitions' source latency in `constraints/mer8_part.*.sdc` is
  `mer_part`'s 1.2 ns, where the built tree gives 1.52 ns at the slow
  corner, and the report buffers lead the top's registers by 0.44 ns
  (r26). Both are to be set from the routed tree. The latency enters
  neither the port budgets nor the timing views. The derivative's
  constraints are whole copies of the four-channel files until then.
- The top's wire values and correlation are not measured.
- The top's IR pass stops on pins that do not hold the workload's toggle
  density (5.7% against the check's 5%); the cause is not found.
- `runs/signoff.csv` has no figures of the derivative's top; they are to
  be recorded once the level closes.
- `rtl/mer8/mer8_top.v` repeats `rtl/mer_top.v` with the partition module
  and the channel count changed, so that release 1.3's netlist stays as it
  is; `flow/lib/global_place_timing.tcl` repeats the stock placement stage
  with one option, for the same reason. The derivative's constraints are
  whole copies of the four-channel files until their latencies change, and
  the four new miters in `tb/formal` repeat the older miters' instance and
  check blocks (62 pairs in `duplicates --change --base 76236ff`, all in
  `tb/formal`).
- The four surviving mutants of `mer8_top`'s draw are proved equivalent
  at the outputs in `make proofs` (26 of 26 as expected, each new proof
  with a bad variant that fails): the capture memory's enable held on, the
  freeze unit's lockout with `active` stuck at 1, and the offset's shadow
  register and the odd phase's middle carry-save vector without their
  reset. Three proofs rest on assumptions that are argued and not proved:
  `scan_en` low, a readback read that meets a capture write only after a
  read in the cycle before (from the report port's timing and one bench
  case), and both correlations zero for seven cycles after a core reset
  (from the RTL and a simulation of every code). The sign-off's mutant
  count does not take proofs, so its figure stays 26 of 30.
- After both resets end together, an apply loads a cleared bank into
  cleared registers, so an apply that is lost without the error bit, or
  sent to the wrong channel, leaves no trace there. The DV-2 check of that
  case now requires the apply to end without the error bit and no channel
  to count after both banks are written without an apply. It failed on two
  broken copies (counter snapshots that also load pending registers, and a
  node that answers the first core access after a reset with the error
  bit), each of which the ring-alone or core-alone runs also catch; no
  fault that only this case sees was found.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface, design review, integration notes, flow set-up and correlation |
| `rtl/` | Verilog, one module per file |
| `tb/` | self-checking testbench of twelve runs, two of which play two cases each |
| `model/` | reference model and the generator of `tests/cases/` |
| `constraints/` | SDC of each level and mode |
| `flow/` | Tcl flow library, per-level settings, technology set-up |
| `signoff/` | sign-off configurations, locked limits, open items |
| `runs/` | run table and run records |

## Tools

The project needs the `signoff` command, which is its sign-off: only a
`SIGNOFF PASS` from it counts as signed off. The flow uses OpenROAD, Yosys
(with `read_slang`), KLayout, Verilator, Icarus Verilog, Python 3 and
GNU make, and the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`.

## Use

The test command is `make ci`. It runs the model's self-test, regenerates
the cases and compares them with the committed ones, runs the proofs that
the surviving mutants change no output, runs `signoff` on all four levels
for the lock, the design description, the bench and its coverage, and on
both tops for the mutant draw, places `mer_part` and `mer8_part` and holds
each placement to the floorplan and scan targets, shows that check failing
on a broken floorplan, checks that no register on the walk memories' pins
has an asynchronous clear in both partitions' netlists and fails on a copy
with one (`make memory-pins-levels`), and runs `signoff run --early` on
each level. On a clean clone of `d878ced` with an empty HOME it passed 14 of
14 steps in 24 minutes, beside sign-off runs on r37's and r38's databases.
The flow steps and the bench steps run in two lanes side by side. Its last
line counts the steps that passed and failed.

`make final BLOCK=mer_part BUILD_DIR=build/mer_part_base` runs the flow
for release 1.0's partition from that release's RTL to the routed database
and GDS, one database a stage. `make final BLOCK=mer_part
BUILD_DIR=build/mer_part_11` builds release 1.1's partition from it by the
functional ECO, and `make final BLOCK=mer_part` builds release 1.2's from
that by the scan and spare ECO stages under `build/mer_part`, each building
the release before it first where its inputs have changed. `make extract`
writes a database's extraction, and `make views BLOCK=mer_part` the
partition's abstract and timing views. `make final BLOCK=mer_top` builds
the top on release 1.0's partition, adds its spare cells, and streams its
GDS with release 1.2's partition.

`make signoff` rebuilds both levels from a clean checkout. It builds the
released partition, then the top beside the partition's ECO and sign-off,
streams the top, runs the sign-off command on the top, and then the
project's own checks on the final databases: flat timing across the
hierarchy (`flat-timing`), clock arrival by level (`clock-report`), IR-drop
shares (`ir-shares`), RC correlation and stage margins of the partition's
stages (`part-correlation`, `part-margins`), the scan shift and reset
simulations of the final netlists with the check that lists each register
on no chain (`scan-final`), the distance from each register to its nearest
spare cell (`spares-final`), the strict antenna deck on the top's GDS
(`antenna-top`), every SPEF against its nominal file (`spef-check`), the
top's stage margins (`top-margins`), the clock wiring that each ECO stage
changed (`eco-clocks`), and the hand-off views with their check
(`handoff-final`).
It prints each step's result and wall time. `THREADS`
sets the thread count (8 by default, with which every signed-off database
was built), and `RELEASE=1` runs both sign-offs with `--release`, as a
release run does.

`make signoff-mer8` does the same for the derivative: it builds
`mer8_part` from its RTL to GDS and views, then `mer8_top` on those views
beside the partition's sign-off, its correlation and stage margins, and
then the top's sign-off, IR shares and hand-off beside the strict antenna
deck and the other checks, each on the derivative's levels. Its first run
took 251 minutes on eight threads (run r26); the second took 95 minutes on
four threads, with r30's partition stages up to detailed placement kept
(run r34).

`make decks-top` runs the kit's extra rule decks on the top's GDS with the
sign-off command's drc check alone, since `make signoff` leaves them out at
the top, as a release run does above 10,000 cells; on a shared machine the
slowest deck took 85 minutes and the whole check 91 minutes (run r21). The partition's sign-off runs
them in every run that is not a release.

`make stage-slack BLOCK=LEVEL` times every saved stage database of a level
as the flow does and in the functional mode, and `make cases` regenerates
the bench's cases from the model. `make handoff` writes each level's views
for chip integration under `build/handoff/` and `make handoff-check` holds
their timing arcs to extracted timing. `make tech` regenerates the
technology set-up from the kit and `make tech-check` holds it to the kit.
The flow's set-up, correlation records and ECO stages are described in
`doc/flow.rst`.

## Open items

Of release 1.3, two targets stand in `signoff/pending` as project rows that
the sign-off does not judge. The top's 200 worst paths are not within 5% of
extraction: with values fit on its released routed database 54.5% are, and
83.0% at best after three attempts (run r21). Metal3 extracts 0.169 fF/um on
the report stream's paths and 0.216 to 0.222 fF/um on the merge's and the
sequencer's, and one value per layer cannot serve both within 5%. Wire
capacitance of the top in `doc/flow.rst` gives the attempts and what a later
block's set-up does instead. About half of each level's nets over 50 um lie
within 10% of extraction, where the target asks for every net. A net's ratio
follows its share of coupling capacitance (correlation -0.85 on the
partition), the best per-layer values reach 53.8% of the nets, and a layout
with a third of the free tracks held back does no better
(`runs/r27-net-capacitance.rst`). The rows of the repaired layout and of the
derivative follow, those of the sign-off under the level's name and those of
the project's checks under the check's name. Besides that:

- The repaired layout's records were written from run r37 with
  `--record`, in sign-off runs of their own after that run's make target
  had failed on the top's record. Its excepted endpoints moved with the
  layout (7,610 at the partition and 5,760 at the top in r37), and which
  endpoints are new against release 1.3 was not listed.
- The top meets setup by +0.024 ns (r37), on `u_merge/g_link[3].u_link/count[0]`
  to `u_merge/write_data[25]`, which read +0.025 ns already in the routed
  ECO's flat timing of the fill stage. The routed ECO sizes only paths
  within 0.02 ns of zero, so it left the path as it was.
- The sizing of `scan_en`'s buffers takes out the error of weak buffers on
  long nets. It leaves the estimate's error on the strong buffers' long
  nets, which holds the derivative's partition at ratios of 1.019 to 1.044
  on its 200 worst paths (r38), 0.6% inside the limit.
- The spare stage's leaf rule reads the partition's leaves on the global
  routes' estimate, which read the top's merge leaf 0.32 ns above its
  extraction in r33; the partition has no extraction of its scan ECO's
  database to read instead.
- The global-route stage releases the hold delay cells before its own
  `repair_design`, as the extracted-repair stage did before `c1a1bf3`. No
  delay cell was found among that stage's fanout buffers in r29, and the
  stage was not changed.
- The netlist check of the walk memories' pins judges the registers on the
  pins alone. That the registers behind them cannot mix a store's address
  on a reset rests on reasoning: the held walk registers and `lead_found`
  have no reset, `valid_b` clears at a clock edge, and a reset near the
  walk's start clears `walk_request` before the channel issues the walk.
  The waveform memories and the report buffers keep an asynchronous clear
  behind their pins, since a core reset discards their contents.
- The shots of `late_readback` carry no echo words, since the channels that
  it reads back see only a ramp, so echoes in a shot whose readback meets
  the next capture are not exercised. `threshold_load` counts from the core
  reset before it. The proof of the trail-window survivor takes both walk
  memories to hold the same entries, and the proof of the request
  synchronizer's survivor compares the walk outputs only while a walk
  request stands; both are argued from the edge unit, which writes the
  memory only on a ring issue.
- The global route's database is not repeatable byte for byte at either
  level: two builds of the same stage differ in a few bytes of the router's
  stored gcell data, with the same guides. The detailed route and every
  stage after it came out byte for byte in each rebuild so far
  (`runs/release-1.3.rst`).
- The top's spare registers hang on leaves that already had other sinks,
  since the top's register trees have few leaves with room: in r37 the 18
  clusters share 9 leaves, and the farthest cluster buffer lies 1,119.1 um
  from its leaf's nearest pin. On release 1.3's top the spare registers of
  seven clusters are clocked more than 0.2 ns after their neighbours at the
  slow corner (`make clock-report`, run r21). No metal-only change on the
  spares has been tried at either level.
- The router of every ECO round also edits the wiring of clock nets that
  the round did not free. `make eco-clock-wires` reports it: the largest
  arrival change is +0.084 ns at the slow corner, in the top's spare stage
  (run r21). The frozen clock tree compares cells, places and sinks and not
  wires.
- The static IR target is judged on the workload's activity, which the
  sign-off takes from its simulation of the sustained workload on the final
  netlist and which the requirements name as the source of activity for
  power. OpenSTA's default activity toggles each input 0.1 times a clock
  period whatever the design does, and gives the partition 133 mW against
  18.6 mW on the workload. Its drop, 1.901% on VDD for both levels in either
  order of the passes (run r21), is reported beside the judged one and not
  judged.
- The functional ECO names the registers whose next state the change
  alters in `flow/mer_part/functional_eco.tcl`; the sign-off's equivalence
  check proves the result.
- Of the report limit's review, RL-10 is exercised with two channels per
  partition on the derivative's bench only. RL-5 is covered by a ring reset after the partition has
  passed the apply's frame on, and a reset between the core's apply and the
  ring side's sight of the acknowledge runs only in `reset_ring`, which
  accepts either outcome there. RL-3's second apply cannot land before the
  enabling shot's table is sent, so its wait for the next shot is shown by
  the CFAR offset and the limit of the shot after. RL-6's lost shot follows
  from the stall's timing and is not seen by the bench, since the core
  reset clears the lost count. RL-2 stays a rule for the host: a readback
  in the last shot before the window offset falls by more than `P - 640`
  repeats its last pair once the next window's capture starts (Shot timing
  in `doc/plan.rst`), and a sequencer that stretches the period is left to
  the next change of the top.
- The case `counters` no longer writes a walk curve, which DR-6 does not
  use, so that the twelve runs stay under 40 s together.
