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

The partition `mer_part` is signed off: its whole sign-off run gives
SIGNOFF PASS with 28 checks passed (run r11, commit `97325a6`). The top
`mer_top` is routed to GDS at full size, and its whole sign-off run gives
SIGNOFF OPEN with 29 checks passed and electrical left open (run r11 B, commit `3177a77`), which is not yet signed off. The items that it leaves open
stand in `signoff/pending`. The RTL is frozen at commit `051d10a`: from
there on an RTL change needs a reason from a report, a review or a failing
test.

<img src="runs/r11-mer_top-routed.png" width="520" alt="mer_top routed with its four partitions">

## Targets

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner, 5% OCV, 0.2 ns uncertainty | 7.5 ns | `mer_part` setup slack +0.471 ns, `mer_top` +0.153 ns (sign-off, extracted); flat -0.053 ns on one port budget (missed) | r11 |
| hold, fast corner, 0.05 ns uncertainty | no negative slack | `mer_part` +0.060 ns, `mer_top` +0.085 ns; flat +0.041 ns | r11 |
| ring clock | 40 ns | met at both levels in both modes | r11 |
| report stream | one report per cycle, none lost | 100% burst, 0 lost (bench run `workload`) | r11 |
| coverage of the RTL | 90% of lines and branches | 99.2% of lines, 98.2% of branches (partition) | r11 |
| mutants | 85% of 30, 70% of 20 in control | `mer_part` 27 of 30 and 20 of 20, `mer_top` 28 of 30 and 19 of 20 | r11 |
| partition cells | 17,500 planned, 35,000 ceiling | 19,736 synthesized, 23,438 routed | r11 |
| top's own cells | 12,000 planned, 24,000 ceiling | 5,809 synthesized, 10,878 routed | r11 |
| partition starting utilization | 56% | 55.8% | r02 |
| channels between partitions | at most 30 um | 30 um | r03 |
| static IR drop per rail | 1.5% a level, 3% in all | `mer_part` 0.84% VDD, 0.89% VSS, `mer_top` 0.43% and 0.45%, sums 1.27% and 1.34% (`make ir-shares`, default activity) | r11 |
| RC correlation, capacitance | 10% | mean ratio 1.00 to 1.01 per layer on Metal2 to Metal5 | r11 |
| RC correlation, path delay | 5% on the 200 worst paths | 97.0% within 5%, worst +8.0% (missed) | r11 |
| stage margins against extracted timing | no negative extracted slack | none in either mode | r11 |
| DRC, LVS, antennas | clean | `mer_part` clean; `mer_top` DRC clean on the main decks (the extra decks are left out above 10,000 cells), LVS clean, antennas clean with the kit's deck and the strict deck | r11 |
| slew, capacitance, fanout | within limits | `mer_part` clean; `mer_top` 2 pins 6 ps over the slew limit at the slow corner (missed) | r11 |

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface, design review, integration notes |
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
the cases and compares them with the committed ones, runs the proofs of
three mutants that change no output, runs `signoff` on both levels for the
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
model.

## Open items

The items that are not met stand in `signoff/pending` with their figures.
The rows named after a `make` target are the project's own checks, which
the sign-off command does not run.
