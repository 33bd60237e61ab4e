r22 First synthesis of the two-channel partition
================================================

The derivative's partition ``mer8_part`` was synthesized by the project's
flow (``make synth BLOCK=mer8_part``) from the RTL of commit ``a8b0167``,
which adds the per-channel apply of finding DV-2. ``mer8_part`` is the
partition module with ``CHANNELS`` = 2. Cell counts exclude the four
memories and include the clock gates, as in r01.

============================================ =========== ============
unit                                         one channel partition
============================================ =========== ============
correlators (two 16-term trees, delay line)  3,398       6,796
CFAR (running sums, scale product, maximum)  3,628       7,256
baseline, freeze and undershoot tracker      5,351       10,702
edge interpolation, dividers, capture        3,910       7,820
echo table with the report limit             1,487       2,974
counters                                     192         384
configuration, core side of the ring         --          782
ring node                                    --          1,251
report port                                  --          634
shot input, reset synchronizers, ties        --          45
total                                        17,966      38,644
============================================ =========== ============

The partition comes to 38,644 cells, 24 more than r01's 38,620 for two
channels. The report limit of release 1.1 adds 9 cells to each echo table,
and the rest of the difference lies in the configuration and the ring
node, where each channel now has its own apply. The plan expected about
38,700. With the memories the netlist holds 38,648 instances, under the
sign-off's size check of 52,500 (1.5 times the locked ceiling of 35,000).

Every unit of a channel has the count that it has in release 1.3's
partition, so the two channels are two copies of release 1.3's channel
and the partition's shared logic grows by the second bank, zone and
pending configuration.

Release 1.3's netlists were synthesized again after the derivative's RTL
had landed (``make synth`` of ``mer_part_base``, ``mer_part_11`` and
``mer_top`` in the working build folder). All three equal the release
run's byte for byte. The derivative's two modules stand in ``rtl/mer8``,
since Yosys gives another netlist for the same top when further files are
read, and the per-channel apply elaborates to release 1.3's logic with one
channel.

Not checked in this run: timing (see the placement records of the
derivative) and the function of the synthesized netlist.
