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

It is not signed off. The partition is routed to GDS and has had one
whole sign-off run, which passed every layout, deck and extracted-timing
check and failed on one slew, gate-level simulation and its mutant draw.
Gate-level simulation passed on a later run after a fix to the bench's
power-up (run r06).
The top is routed to GDS with its own clock trunk and H-tree; its
extraction and sign-off are the next work.

<img src="runs/r07-mer_top-routed.png" width="520" alt="mer_top routed with its four partitions">

## Targets

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, slow corner, 5% OCV, 0.2 ns uncertainty | 7.5 ns | `mer_part` extracted setup slack +0.440 ns; `mer_top` routed, flow's own estimate WNS 0.000 ns on the routed partition's views, not extracted | r06 (`15b46d6`), r07 |
| hold, fast corner, 0.05 ns uncertainty | no negative slack | `mer_part` extracted +0.011 ns | r06 |
| ring clock | 40 ns | placed, `mer_part` WNS +29.1 ns | r02 |
| report stream | one report per cycle, none lost | 100% burst, 0 lost (bench run `workload`) | `signoff --only bench` |
| coverage of the RTL | 90% of lines and branches | 99.2% of lines, 98.4% of branches | `signoff --only coverage` |
| partition cells | 17,500 planned, 35,000 ceiling | 19,738 synthesized, 23,453 routed | r01, r06 |
| top's own cells | 12,000 planned, 24,000 ceiling | 5,785 synthesized, 10,028 routed | r03, r07 |
| partition starting utilization | 56% | 55.8% | r02 |
| channels between partitions | at most 30 um | 30 um | r03 |
| static IR drop per rail | 1.5% a level, 3% in all | `mer_part` 0.094% (signoff's workload power, 18.2 mW); top not measured | r06 |
| RC correlation | 10% capacitance, 5% delay | not measured | |
| stage margins against extracted timing | no negative extracted slack | not measured | |
| DRC, LVS, antennas | clean | `mer_part` clean; top: router 0 violations, 0 antenna faults, decks not run | r06, r07 |
| slew, capacitance, fanout | within limits | `mer_part` one net at 1.035 ns against 1.0 ns | r06 |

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
the cases and compares them with the committed ones, runs `signoff` on
both levels for the lock, the design description, the bench and its
coverage, and on the top for the mutant draw, places `mer_part` and holds the placement to the floorplan and scan
targets, shows that check failing on a broken floorplan, and runs
`signoff run --early` on each level. Its last line counts the steps that
passed and failed.

`make final BLOCK=mer_part` runs the flow to the routed database and GDS,
one database a stage under `build/BLOCK`, and `make views BLOCK=mer_part`
writes the partition's abstract and timing views; `make final
BLOCK=mer_top` then builds the top. `THREADS`
sets the thread count (4 by default). `make cases` regenerates the bench's
cases from the model.

## Open items

The items that are not met yet stand in `signoff/pending` with their
figures. Gate-level simulation and every layout, timing and deck check of
the sign-off have not been run yet.
