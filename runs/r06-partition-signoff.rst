r06 Sign-off of the routed partition
====================================

The whole sign-off ran on run C of the first routes (r05), with
``signoff run signoff/mer_part.toml --out build/signoff_part_full -j 6``,
and was repeated with ``--record`` to write the figures to
``runs/signoff.csv``. It took 16 minutes with six cores. The verdict was::

    SIGNOFF FAIL mer_part (not signed off): 25 passed; failed: mutants, gatesim, electrical, record;
        not applicable: frozen, rebuilt, levels, goals, faults

``record`` failed only because ``runs/signoff.csv`` had no row for the
partition yet. The run with ``--record`` wrote 18 figures there and gave the
same verdict on the other checks, with ``record`` not applicable. Every layout and deck check passed: placement, macros, grid,
routing (no router marker, open or short), antennas, power, IR drop, DRC
and LVS, as did the extracted timing in both modes at the three corners.

Before this run, structure and crossings failed on an earlier database.
Structure found ``rpt_data[61:59]`` constant, which the interface
description requires with one channel (the local channel bit 59 is 0, and
the top writes the channel number into bits 61:59), so they are listed
under ``[[allow]]``. Crossings
found 168 unlisted crossings, all of the ring node's handshake with the core.
The request and acknowledge pass ``mer_sync`` two-flop synchronizers and
are listed as synchronizers. The frame, banks and zone values into the core
side's staging registers and the response into the ring side's staging
register are listed as qualified by them, and the check confirmed that
structure.

=============================== ===================================
figure                          value
=============================== ===================================
setup slack, slow corner        +0.440 ns (func), +5.055 ns (shift)
hold slack, fast corner         +0.011 ns (func and shift)
hold slack, slow corner         +0.160 ns
core clock arrival, slow corner 2.747 ns, with 1.2 ns source latency
placed cells                    23,453, 433,288 um2
utilization                     63.7% of a 913.92 x 876.96 um core
wire length, vias               1,011 mm, 164,380
router violations, DRC markers  0, 0
power, workload                 18.18 mW (clock 8.47 mW)
static IR drop                  0.094% (1.13 mV)
=============================== ===================================

Three checks fail and stand in ``signoff/pending``:

* ``electrical``: three pins of ``u_channel0/u_edge/_0311_`` reach a slew of
  1.035 ns at the slow corner against 1.0 ns. The net is driven by an
  ``sg13g2_nand2_1`` 370 um from its inverter load and carries 94 fF after
  extraction. The flow's global-route estimate of the final database gives
  it 50 fF and a slew of 0.51 ns, under the 40% margin of its repair, so
  the net was left unbuffered. In an earlier
  database the same happened on another net of the edge unit
  (1.027 ns). The layer capacitances of the flow are still to be correlated
  with extraction, and the fix is that correlation or a repair round on the
  extracted parasitics.
* ``gatesim``: every run fails from its third random start state (the
  ``reset_both`` run from its first), on the synthesized netlist in the same
  way as on the final one, so the cause lies in the logic's start state and
  not in the layout.
* ``mutants``: 24 of 30 caught, 80% against 85%.

Not run here: the stricter antenna deck of the kit's notes (the partition's
own antenna check passed), density rules, and the RC correlation.

Gate-level simulation after the fix
-----------------------------------

The failing starts had a reset synchronizer whose second stage began at 0.
Both resets were low from time 0, so the synchronized reset never fell,
and a flop behind a closed clock gate saw neither a falling reset nor a
clock edge and kept its random start state (the top node's bank read
0x9c). Silicon clears such a flop by level, so the fault lay in the
bench's power-up, not in the design. The bench now holds both resets
inactive for three ring cycles with its monitors off, and then asserts
them. ``signoff run signoff/mer_part.toml --only gatesim`` then passed all
24 runs on the synthesized and the final netlist, from three random starts
and from all ones.

========================== =============== ===============
gatesim                    before          after
========================== =============== ===============
runs passing               0 of 24         24 of 24
========================== =============== ===============
