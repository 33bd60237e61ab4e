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

The partition `mer_part` is signed off on the die outline of the
specification: its whole sign-off run gives SIGNOFF PASS with 29 checks
passed (run r13, flow at commit `2609647`, on the technology set-up that the
kit check accepts and with derated timing views). The top `mer_top` is not signed off. Its last routed
database and sign-off (run r11 B, commit `3177a77`, SIGNOFF OPEN with 29
checks passed) belong to the earlier outline, whose die of 4.95 mm2 misses
the outline's 4.4 mm2. On the new outline, run r13 took the top through its
clock tree and global route without overflow and through detailed routing
with no router violation, and its repair stage was still routing when this
state was recorded. The items that are not met stand in `signoff/pending`
and below. The RTL is frozen at commit `051d10a`: from there on an RTL
change needs a reason from a report, a review or a failing test.

<img src="runs/r13-mer_top-routed.png" width="620" alt="mer_top routed on the new outline with its four partitions">

## Targets

Figures of the partition come from run r13, those of the top from run
r11 B on the earlier outline unless the row says otherwise.

| target | specification | measured | run |
|---|---|---|---|
| die area | partition at most 840,000 um2, die at most 4,400,000 um2 | `mer_part` 864.00 x 960.12 um, 829,544 um2; `mer_top` floorplan 3,591.36 x 1,198.26 um, 4,303,383 um2 (routed in r13, not signed off); r11 B die 4,951,207 um2 (missed) | r13, r11 B |
| core clock, slow corner, 5% OCV, 0.2 ns uncertainty | 7.5 ns | `mer_part` setup slack +0.248 ns (sign-off, extracted); `mer_top` +0.153 ns, flat -0.053 ns on one port budget (r11 B, missed) | r13, r11 B |
| hold, fast corner, 0.05 ns uncertainty | no negative slack | `mer_part` +0.062 ns; `mer_top` +0.085 ns, flat +0.041 ns (r11 B) | r13, r11 B |
| ring clock | 40 ns | met at both levels in both modes | r13, r11 B |
| report stream | one report per cycle, none lost | 100% burst, 0 lost (bench run `workload`) | r13 |
| coverage of the RTL | 90% of lines and branches | 99.2% of lines, 98.2% of branches (partition) | r13 |
| mutants | 85% of 30, 70% of 20 in control | `mer_part` 27 of 30 and 20 of 20; `mer_top` 28 of 30 and 19 of 20 (r11 B), its survivors 0 and 16 proved to change no output | r13, r11 B |
| partition cells | 17,500 planned, 35,000 ceiling | 19,736 synthesized, 23,404 routed | r13 |
| top's own cells | 12,000 planned, 24,000 ceiling | 5,809 synthesized, 10,878 routed (r11 B) | r11 B |
| partition starting utilization | 56% | 55.8% | r12 |
| channels between partitions | at most 30 um | 30 um | r12 |
| static IR drop per rail | 1.5% a level, 3% in all | `mer_part` 0.087% on the worse rail, 18.07 mW on the workload (sign-off, r13); with the workload's activity (`make ir-shares`) the partition drops 0.072% VDD and 0.095% VSS and the top 0.089% and 0.151% on r11 | r13, r11 |
| RC correlation, capacitance | 10% | mean ratio 0.987 to 1.015 per layer on Metal2 to Metal5, whole nets 0.992 (partition) | r13 |
| RC correlation, path delay | 5% on the 200 worst paths | 200 of 200 within 5%, mean 0.998, 0.976 to 1.041 (partition); top 74.0% on r11's database (recorded, not judged) | r13 |
| stage margins against extracted timing | no negative extracted slack | none in either mode (partition) | r13 |
| DRC, LVS, antennas | clean | `mer_part` clean; `mer_top` clean on the main decks (r11 B) | r13, r11 B |
| slew, capacitance, fanout | within limits | `mer_part` clean; `mer_top` 2 pins 6 ps over the slew limit (r11 B, missed); the test-control trees give 0.448 and 0.228 ns in r13's clock stage (flow estimate) | r13, r11 B |

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface, design review, integration notes, flow set-up and correlation |
| `rtl/` | Verilog, one module per file |
| `tb/` | self-checking testbench of twelve runs |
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
the surviving mutants change no output, runs `signoff` on both levels for the
lock, the design description, the bench and its coverage, and on the top
for the mutant draw, places `mer_part` and holds the placement to the
floorplan and scan targets, shows that check failing on a broken
floorplan, and runs `signoff run --early` on each level. Its last line
counts the steps that passed and failed.

`make final BLOCK=mer_part` runs the flow to the routed database and GDS,
one database a stage under `build/BLOCK`, `make extract` writes the
extraction, and `make views BLOCK=mer_part` writes the partition's abstract
and timing views; `make final BLOCK=mer_top` then builds the top. `make
signoff` rebuilds both levels from a clean checkout, runs the sign-off
command on each, and then the project's own checks on the final databases:
flat timing across the hierarchy (`flat-timing`), clock arrival by level
(`clock-report`), IR-drop shares (`ir-shares`), RC correlation
(`rc-correlation`), stage margins (`stage-margins`), the scan shift and
reset simulations of the final netlists, and the strict antenna deck on
the top's GDS (`antenna-strict`). `THREADS` sets the thread
count (4 by default). `make cases` regenerates the bench's cases from the
model. `make handoff` writes each level's views for chip integration under
`build/handoff/` and `make handoff-check` holds their timing arcs to
extracted timing. `make tech` regenerates the technology set-up from the
kit and `make tech-check` holds it to the kit. The flow's set-up,
correlation records and ECO stage are described in `doc/flow.rst`.

## Open items

The items that are not met stand in `signoff/pending` with their figures.
The rows named after a `make` target are the project's own checks, which
the sign-off command does not run. Besides those:

- The top on the new outline has not been signed off. Run r13 routed its
  clock stage and global route without overflow, after the layer reserves
  under the report buffers were lowered and the H-tree arms redrawn, but its
  repair stage's detailed route had not converged when this state was
  recorded (run record r13).
- Flat timing, the clock report, the scan and reset simulations of the
  top, the strict antenna deck, the IR shares and `make handoff-check` have
  no run on the new outline, since they need the top's final database and
  sign-off run. `make handoff-check` passes 6 of 6 cases on r11's databases
  with the derated views. Release 1.0 is not made.
- The extra rule decks have not run to their end on the top, and are left
  out there as a release run leaves them out above 10,000 cells.
- The IR-shares check's default-activity figure comes after the workload
  pass in the same session and reads higher than a session of its own did
  (167 mW against 119 mW for the partition).
