Coupar-MER specification
========================

Coupar-MER is the coded-pulse multi-echo receiver of a four-channel APD
lidar. It takes two 12-bit ADC samples per channel and core cycle, removes
the baseline and the AC-coupling tail, correlates the result against the
shot's 16-chip pulse code, detects returns by cell-averaging CFAR, times
their leading and trailing edges, corrects the range for walk, and reports
up to eight echoes per channel and shot on a 64-bit valid/ready stream.

The design is built as two hardened levels on IHP SG13G2. The partition
``mer_part`` serves ``CHANNELS`` channels (accepted range 1 to 2) and is
placed four times as ``u_part0`` to ``u_part3``. The top ``mer_top`` holds
the shot sequencer, the report merge with its two report buffers, the report
stream and the ring master. The chip's channel count is four times
``CHANNELS``. Channel numbers run west to east, and channel ``n =
P * CHANNELS + L`` is local channel ``L`` of ``u_partP``.

``CHANNELS`` is 1. The first synthesis counted 38,620 cells for a partition
of two channels and 19,738 for one, against a planned 17,500, so one channel
per partition comes nearest the plan, and the chip has four channels, four
partition memories of each kind and ten memories in all. The sizes are
given at the end of this document.

Ports, registers and report words are given in the interface description
(:doc:`interface`). This document gives the function exactly to the bit,
the timing of a shot, the resets, the floorplan and the clocking.

Clocks and modes
----------------

========== ========= =========== ==========================================
SDC clock  port      period      use
========== ========= =========== ==========================================
core_clk   clk_core  7.5 ns      signal processing, sequencer, merge, stream
ring_clk   clk_ring  40 ns       register ring, ring master, configuration
========== ========= =========== ==========================================

``clk_core`` is the ADC sample clock divided by two outside the design. The
converters launch their sample pairs from that divided clock, so the ADC
ports are timed against ``clk_core``. ``clk_ring`` is asynchronous to
``clk_core``.

The modes are ``func`` (``scan_en`` and ``scan_mode`` low) and ``shift``
(both high, both clocks at 40 ns, every clock gate open). Every clock gate is
an ``sg13g2_slgcp_1`` behind the wrapper ``mer_clock_gate``, with its test
enable driven by ``scan_en``. Scan chains hold flops of one clock domain
each, at most about 1,500 flops, and none ends on a synchronizer's first
stage.

Cycle numbering
---------------

All core-domain timing below counts core cycles. A pair that is on a
partition's ``adc_data`` pins in cycle ``t`` is called pair ``t``. Sample
``2t`` is its low half and sample ``2t + 1`` its high half. Within a
channel, ``x0(t)`` and ``x1(t)`` are the two unsigned 12-bit samples of
pair ``t``. Signals named below as functions of ``t`` belong to pair ``t``,
whatever cycle the hardware computes them in. Where a register's value in a
cycle matters, ``X(c)`` is the value of register ``X`` during cycle ``c``.

Channel start
-------------

A channel runs while its shadow enable bit is set and the core domain is out
of reset. The first pair of a run is ``t0``, the first pair on the pins in
a cycle in which the channel runs. At the start of every run all channel
state (baseline, undershoot, freeze, correlator, CFAR, edge and echo table
state, but not the counters) is zero. The corrected samples ``y`` of pairs
``t0`` and ``t0 + 1`` are zero, and the baseline is loaded from pair
``t0``. While a channel does not run, its corrected samples are zero, it
makes no detection, and its counters hold.

Baseline estimator
------------------

The baseline ``B`` and the undershoot ``U`` are unsigned fixed-point values
with 12 fractional bits. ``B`` has 25 bits (13 integer bits) and ``U`` has 23
bits (11 integer bits). The shifts ``k`` and ``m`` are the channel's
registers clamped to 2 to 12. The 12 fractional bits equal the largest
``k`` and ``m``, so truncation leaves no offset.

Corrected samples (13 bits, signed, saturating to -4096 and 4095), for
``t >= t0 + 2``::

    corr(t) = (B(t) - U(t) + 2048) >>> 12
    y_i(t)  = sat13(x_i(t) - corr(t))            i = 0, 1

``B`` and ``U`` are zero before the run. Load and update of the baseline,
with ``sum(t) = x0(t) + x1(t)``::

    B(t0 + 2) = sum(t0) << 11
    B(t0 + 3) = B(t0 + 2)
    B(c + 1)  = B(c)                                          if freeze(c - 3)
    B(c + 1)  = B(c) + (((sum(c - 3) << 12) + 2 U(c) - 2 B(c)) >>> k)   otherwise

for every cycle ``c >= t0 + 3``. ``>>>`` is an arithmetic shift (floor).
Each pair therefore reaches ``B`` together with its own freeze decision, in
the update at the end of cycle ``t + 3``, four cycles after it is on the
partition's pins and within the limit of seven. Every update completes in
one cycle, and ``B`` stays within 0 and 6143.999 without saturation, since
each update moves it at most half way to ``sum/2 + U``.

The update loop is the only path that cannot be pipelined. The loop
register drives only the loop, and a second copy of ``B`` drives ``corr``.
The loop uses parallel-prefix adders.

Freeze flag
-----------

The freeze flag holds the baseline while a return is present. It is
computed per pair from the corrected samples, with the channel's freeze
level ``L`` (12 bits), hold-off ``H`` (8 bits, values below 8 act as 8) and
maximum return length ``N`` (12 bits, 0 acts as 1). State ``active``,
``hold``, ``length`` and ``lockout`` is zero at the start of a run. For each
pair ``t >= t0 + 2`` in turn::

    over = y0(t) > L or y1(t) > L
    if lockout:
        freeze(t) = 0
        lockout = over
    elif over or (active and hold > 0):
        if not active:
            length = 0
        active = 1
        hold = H if over else hold - 1
        length = length + 1
        freeze(t) = 1
        if length > N:
            active = 0
            hold = 0
            freeze(t) = 0
            lockout = over
    else:
        active = 0
        freeze(t) = 0

``freeze(t)`` is 0 for ``t < t0 + 2``. A hold-off of eight pairs bridges the
longest zero run of any code (15 samples), so one coded return gives one
freeze interval. The length limit clears the flag after at most ``N`` frozen
pairs, and the lockout keeps it clear while the residual stays above the
level, so that the baseline follows a step instead of locking.

Undershoot tracker
------------------

A strong pair has ``y0(t) > S`` or ``y1(t) > S``, with the channel's strong
level ``S`` (12 bits). A strong pulse is a maximal run of strong pairs. Its
area ``A`` is the sum over the run of ``max(0, y0(t) + y1(t))``, saturating
at 1,048,575 (20 bits). For the first pair ``te`` after the run that is not
strong, the term ``A * G`` is added to ``U``, with the channel's undershoot
gain ``G`` (8 bits). ``U`` decays by its own ``m``-th part in every cycle
and saturates at 8,388,607::

    U(c)      = 0                                              c <= t0 + 2
    U(c + 1)  = min(8388607, U(c) - (U(c) >> m) + add(c))      c >= t0 + 2
    add(c)    = A * G   if c = te + 3 for a pulse that ends at te, else 0

Pairs before ``t0 + 2`` are never strong.

Waveform capture
----------------

The window of a shot is 256 pairs long. Window index ``w`` (0 to 255)
belongs to pair ``tw + w``, where pair ``tw`` is on the pins in the cycle in
which ``shot_window`` is high at the partition's pins. Each channel writes
one 32-bit word per window index into its waveform memory, at address ``w``:

======= ==========================
bits    content
======= ==========================
11:0    ``x0``, raw
23:12   ``x1``, raw
24      ``freeze(t)``
25      strong pair
31:26   zero
======= ==========================

A channel that does not run writes zeros. The memory is read back only
after the window (see the report port below).

Correlator
----------

Sample ``s`` of a channel has the corrected value ``y(s)``, which is
``y0(t)`` for ``s = 2t`` and ``y1(t)`` for ``s = 2t + 1``. Chip ``j`` (0 to
15, 0 sent first) of the shot's code is bit ``15 - j``, and one chip lasts
one sample. The correlation at sample ``s`` is::

    c(s) = sum over j = 0 .. 15 of (y(s + j) if chip j is 1 else -y(s + j))

``c`` is an 18-bit signed value. It is computed for every sample, two per
cycle. ``c(2t)`` and ``c(2t + 1)`` use the code of the latest shot ``n``
with ``T(n) <= t`` (see shot timing), so the code changes at a fixed sample
whatever the depth of the pipeline. Until the first shot after a core reset,
``c`` uses the code 0. The window opens at least 18 cycles
after the shot starts, so every correlation that a detection in the window
depends on uses the shot's code.

CFAR and peak picking
---------------------

The noise estimate at sample ``p`` is the mean absolute correlation over
eight training cells on each side, behind two guard cells on each side::

    noise(p)     = (sum over d = 3 .. 10 of |c(p - d)| + |c(p + d)|) >> 4
    threshold(p) = ((alpha * noise(p)) >> 4) + offset

with the channel's ``alpha`` (8 bits) and ``offset`` (16 bits). The mean of
the absolute value is used, since the mean of the signed correlation is near
zero at any noise level and would give no adaptation. Sample ``p`` is a
detection when all of the following hold:

* ``c(p) > threshold(p)``;
* ``c(p) > c(p - j)`` for ``j`` = 1 to 8, and ``c(p) >= c(p + j)`` for
  ``j`` = 1 to 8, so that of equal peaks the earliest wins;
* the channel runs and ``p - 2t0 >= 40``, so that every cell of the
  window was computed in the run.

Detections are made continuously, inside and outside shot windows. Only
those in the window enter the echo table. A detection at ``p`` lies in the
window when ``2tw <= p <= 2tw + 511``. Its window position is ``p - 2tw``
(9 bits).

Edge interpolation
------------------

Every code starts with a one chip followed by at least three zero chips, so
the first chip's pulse stands alone. The edge level ``E`` (12 bits) is the
channel's. Positions are given in 1/16 sample from the start of the window,
with sample ``s`` at position ``16 (s - 2tw)``.

A rising crossing at ``s`` has ``y(s - 1) < E <= y(s)``. A falling crossing
at ``s`` has ``y(s - 1) >= E > y(s)``. For a detection at ``p``:

1. The leading edge sample ``sa`` is the lowest ``s`` in ``p - 8`` to
   ``p + 8`` with a rising crossing. The search starts ahead of the peak,
   because a widened return can move the correlation peak by up to eight
   samples. The first crossing is taken, so a later chip's pulse is used only
   when the first chip's pulse does not reach the level. Its position is::

       lead = 16 (sa - 1 - 2tw) + ((16 (E - y(sa - 1))) / (y(sa) - y(sa - 1)))

2. The trailing edge sample ``sb`` is the lowest ``s`` in ``sa + 1`` to
   ``sa + 16`` with a falling crossing. Its position is::

       trail = 16 (sb - 1 - 2tw) + ((16 (y(sb - 1) - E)) / (y(sb - 1) - y(sb)))

3. The width is ``trail - lead``, limited to 255. Without a falling
   crossing the width is 255.

4. The walk entry ``walk[width]`` (16 bits, signed, in 1/16 sample) is read
   from the channel's walk memory, and the range is ``lead + walk[width]``
   (18 bits, signed).

Divisions truncate toward zero, and both quotients lie in 0 to 16. Without a
rising crossing in the search span the echo has no edge: its range is
``16 (p - 2tw)``, its width is 0, no walk entry is read and its ``no_edge``
flag is set.

Echo table
----------

Each channel keeps a table of up to eight echoes of the current window,
sorted by peak correlation ``c(p)``, strongest first. An echo holds its
peak (16 bits, unsigned, since a detection has ``c(p) > 0``), window
position, range, width and ``no_edge`` flag. Echoes are inserted in order
of detection. A new echo goes behind every entry of equal or larger peak.
At a full table, a new echo with a larger peak than the last entry's
replaces it, and any other is dropped. The table is sent as reports after
the window closes, and it is empty before the next window opens.

Each channel's bank holds a report limit ``R`` (3 bits) for hosts whose link
is slower than the report stream. The channel sends only the entries of
ranks 0 to ``R - 1`` of its table, the strongest first, and a limit of 0
acts as 8, so a channel whose bits 114:112 are left at zero sends the whole
table. The table still holds and sorts up to eight echoes whatever the
limit, so a channel sends the ``min(R, n)`` strongest echoes of the window,
where ``n`` is the number of entries in its table and a limit of 0 counts
as 8. Of equal peaks the earlier detection is kept and sent first. An echo
that the limit holds back is not reported anywhere and is not counted as
lost, and the shot's end word follows the last entry sent.

``R`` is applied like the other fields of the bank. The limit that a table
is sent with is the one in the channel's shadow registers, which change
only at a shot start or, for a disabled channel, at once. At ``P`` = 640
and ``D`` = 255 a window closes after pair ``T(n) + 512``, detections end
by cycle ``T(n) + 560``, and the merge has taken every table by cycle
``T(n) + 596`` as built, ahead of the shadow load at the end of cycle
``T(n) + 643``. With two channels per partition the merge takes more words,
and Shot timing of Coupar-MER8 below works their cycles. An apply that
lands while a table is being sent therefore leaves that table's limit
unchanged, and the new limit holds from the next shot start.

A disabled channel takes the limit at once. When the same apply sets the
enable bit, the channel starts a run and sends the table of the current
window, which holds only the detections of that run, with the new limit.
A later apply in the same shot finds the channel enabled and waits for the
next shot start.

A core reset clears the shadow and pending limits with the table. The bank
keeps its limit, so the apply that follows the reset loads that limit
again, and a channel sends whole tables only when its bank holds a limit of
0. A ring reset clears the bank's copy only. The shadow and pending limits
stay, so a limit applied before the ring reset still takes effect at the
next shot start. An apply after the ring reset copies the cleared bank,
with its enable bit at 0, unless the host writes the bank first.

Counters
--------

Each channel has two 24-bit wrapping counters. The detection counter counts
every detection of a running channel. The rejected-pulse counter counts
every freeze interval without a detection. A freeze interval is a maximal
run of pairs ``ta`` to ``tb`` with ``freeze(t) = 1``. It holds a detection
when some detection ``p`` lies in ``2ta - 8`` to ``2tb + 1``. The hardware
judges each interval on the freeze flag delayed by its fixed detection
latency, so that a detection and its own return are compared in the same
cycle. Both counters are cleared only by ``rst_core_n``.

Detections and freeze intervals that reach a run's last 24 pairs may or may
not be counted, and the counters hold from 32 cycles after the run ends.
Outside the windows, a detection whose pair lies in the 32 cycles before a
shot-start load is judged with either the old or the new alpha and offset,
never one of each.

Shot timing
-----------

The sequencer runs while its shadow run bit is set. Shot ``n`` starts in
cycle ``T(n)``, in which ``tx_strobe`` is high at the top's output for one
cycle. The first shot starts in the cycle after the run bit is set, and
``T(n + 1) = T(n) + P`` with the shot period ``P`` (16 bits, values below
640 act as 640).

=========================================== =================================
event (at the partitions' pins)             cycle
=========================================== =================================
``tx_strobe`` high, ``tx_code`` changes     ``T(n)``
``shot_start``, ``shot_code``, readback     ``T(n) + 2``
``shot_window`` high (``tw``)               ``T(n) + 2 + D``
window closes after pair                    ``tw + 255``
=========================================== =================================

``D`` is the window offset register (8 bits, values below 16 act as 16).
``tx_code`` and ``shot_code`` hold the shot's code for the whole shot.

Each shot's code index is the low two bits of a 16-bit Fibonacci LFSR with
the taps 16, 14, 13 and 11 (feedback ``l[15] ^ l[13] ^ l[12] ^ l[10]``,
shifted in at bit 0). The LFSR is loaded with the seed register when the
run starts (a seed of 0 loads 1), and advances once after each shot's code
is chosen. The code sent is the chosen code register with bit 15 forced to
1 and bits 14 to 12 forced to 0, so every code starts with a one chip
followed by three zero chips. Shot numbers count from 0 at the start of a
run and wrap at 16 bits.

The minimum period leaves 384 cycles from a window's close to the next
window's open while the window offset stays the same. In that time each
partition finishes its detections (at most 48 cycles), the merge takes at
most 4 (8 ``CHANNELS`` + 1) echo and end words (36 as built), and a readback
takes 256 cycles, one memory read per cycle. A window offset that falls from
one shot to the next shortens the gap by the difference, and the sequencer
does not stretch the period for it. The host therefore arms no readback for
the last shot before it lowers ``D`` by more than ``P - 640``.

When the host breaks this rule, the readback meets the next window's
capture. From its first write on, the capture writes the waveform memory in
every cycle, and a read in a cycle with a write is not performed, so the
memory's output keeps the pair that it read last. The readback's pairs up to
the capture's first write are those of its own window, and every later pair
repeats the last of them, flags included. The shot still carries its header,
its echoes and 128 waveform words with ``rpt_last`` on the last, no shot is
lost, and the next window is captured whole. At ``P`` = 640 with ``D``
falling from 255 to 16 the gap is 145 cycles, shorter than the readback's
256, so that readback ends in repeated pairs.

Report path
-----------

Each partition sends one shot's words after the shot's window closes: the
entries of local channel 0's echo table that its report limit lets out, in
table order, then those of local channel 1 if the partition has two, then
one end word, then the 128 waveform words of
the readback channel if the shot carries a readback for one of its channels.
A channel that does not run sends no echo words. Waveform word ``i`` holds
window indices ``2i`` and ``2i + 1``.

The top allocates a report buffer for the shot when its window closes and
writes the shot's header first. It then merges the partitions' words round
robin, one per cycle, and writes each echo and waveform word after it. It
passes waveform words only after every partition's end word, and it drops
the end words. The shot is complete when all four end words have arrived
and, for a readback, all 128 waveform words. The buffer is then queued for
the report stream, and the shot's last word is sent with ``rpt_last``.

There are two report buffers, one that fills and one that drains. A buffer
is free again once the report stream has read its last word into its
output stage of four words, so that word can still wait for ``rpt_ready``.
A shot
whose window closes while neither buffer is free is lost: its words are
taken from the partitions and discarded, and the lost-shot count rises by
one. The partitions are never held by the host. The next header that is
written carries the lost-shot count (16 bits, saturating) and clears it.

The report stream sends each queued shot in buffer order, one word per cycle
while ``rpt_ready`` is high, with no gap between the words of a shot.

Readback
--------

A ring write to the top's readback register arms a readback of one channel.
The next shot that starts carries it: ``shot_readback`` goes to the
channel's partition with ``shot_start``, together with the local channel in
``shot_readback_channel``, and the arm is cleared. The shot's header names
the channel. A readback of a channel that does not run returns the zeros
that it wrote.

Register ring
-------------

The ring carries one frame at a time in ``clk_ring`` from the master through
the top's node and the partitions 0 to 3 back to the master. Each node
registers the frame in an input and an output register, so a frame spends
two ring cycles in each node, and a node may hold it longer while a
crossing handshake completes. The master registers a frame at the end of
the cycle that accepts the access, and the top node's input register takes
it one ring cycle later. A frame holds ``valid``, ``write``, a 3-bit
node field, an 8-bit address, an 8-bit data byte and an ``error`` bit.

Every node decrements the node field of each frame that passes it, the
acting node too, and the node that receives a field of 0 acts on it. The
master sends the field as the host's node number (0 for the top, 1 to 4 for
the partitions), so the identical partitions need no identity. The master
sends no frame for node 5 to 7 and answers such an access with the error
bit.

Configuration sits in shift-loaded banks of 16 bytes. A write shifts its
byte in at the head and drops the tail byte. A read returns the tail byte
and rotates it back in at the head. The first byte written therefore ends up
as the most significant byte of the bank's 128-bit value, and 16 reads
return the bank from its most significant byte down and leave it unchanged.

Counters snapshot on the first read. A read of a counter's low byte copies
all 24 bits into a holding register in the ring domain, and reads of its
other bytes return that copy. Walk memories are reached through an offset
pointer, which a write to the pointer register clears and which each
access of the entry's high byte increments.

Crossing handshakes
-------------------

Applies, counter snapshots and walk-memory reads and writes cross from the
ring domain to the core domain by one four-phase handshake per node. The
ring side raises a request and holds the frame. The core side synchronizes
the request, performs the operation within 8 core cycles and raises an
acknowledge, which the ring side synchronizes before it releases the frame
and lowers its request. The core side lowers its acknowledge when it sees
the request low.

The flops of both sides return to idle when either domain is reset, so a
reset of one domain alone never starts or repeats an operation. Data that
crosses is captured into a staging register and committed only when the
source domain's synchronized reset state has stayed inactive for the two
following cycles of the receiving clock. A reset that clears the source
asynchronously near the capturing edge therefore never commits a mixture
of old and cleared bits. An uncommitted operation is answered with the
error bit.

Each node holds a copy of the core domain's reset state, synchronized to
``clk_ring``. While the core is in reset, the node answers apply, counter
and walk accesses at once with the error bit, and releases a frame that it
holds with the error bit, so the ring never waits on a domain in reset.

An apply copies the node's banks into pending registers in the core domain.
In a partition, a channel's pending registers move to the shadow registers
that the logic uses at the end of the cycle after ``shot_start`` is on the
pins, or at once while the channel's shadow enable is 0. In a running
channel the freeze and strong decisions of pairs from ``T(n) + 2`` on, and
the undershoot term of a strong pulse whose first pair that is not strong
is ``T(n) + 2`` or later, use the new L, H, N, S and G, and the baseline
and undershoot take the new k and m from the update at the end of cycle
``T(n) + 5``. At the top, the pending sequencer registers move to the
shadow registers in the cycle in which the next shot is due, and that shot
starts with the new codes, offset and period, or does not start when the
new run bit is 0. While the sequencer is stopped they move at once. A
channel that runs while the sequencer is stopped therefore keeps its
configuration until the next shot. A second
apply before that replaces the pending values. Writes to a bank after an
apply change nothing until the next apply.

Walk-memory accesses use memory cycles that no lookup needs. A lookup and
a ring access never meet on one cycle, and a walk write takes effect for
every lookup that starts after its acknowledge.

Resets
------

Each clock has its own active-low reset, asserted asynchronously and
released through a two-flop reset synchronizer (``mer_reset_sync``) in each
level. In ``scan_mode`` the synchronizer is bypassed.

============ ==================== ==========================================
reset        minimum low time     what it clears
============ ==================== ==========================================
rst_core_n   120 ns (16 core,     every core-domain register: shadow and
             3 ring cycles)       pending configuration (all channels
                                  disabled, sequencer stopped), counters,
                                  echo tables, report buffers' state, lost
                                  count, shot number, report stream
rst_ring_n   160 ns (4 ring       every ring-domain register: banks, holding
             cycles)              registers, walk pointers, the ring master
                                  and any frame in flight
============ ==================== ==========================================

A core reset alone leaves the banks, the walk memories' contents and the
ring working. The registers that hold a walk access's address and data, up
to the walk memory's pins, have no reset, and the memory's enable and write
are cleared at the first clock edge in reset, so a store that a core reset
cuts writes at most its own entry. Accesses that need the core are answered with the error bit
until the core is out of reset, and the host then applies the banks again.
A ring reset alone leaves the core running on its shadow configuration, with
its counters counting. A handshake under way is abandoned. An apply or walk
write that the core side has already performed keeps its effect, so applied
banks stay in the pending registers and take effect at the next shot start,
and the host therefore writes and applies its banks again after a ring
reset.

A core reset ends the report stream at once. A shot that was partly sent
ends without ``rpt_last``, and the shots in the report buffers and the
tables not yet sent are discarded without being counted as lost. The first
word after the reset is the header of shot 0 of the next run, with a lost
count of 0.

No port accepts a transfer while the logic behind it is in reset.
``ring_busy`` is high while the ring domain is in reset or its reset
synchronizer has not released, ``rpt_valid`` is low while the core domain
is, and a partition's ``rpt_valid`` and the top's ready to it are low while
either side is. The memories keep their contents through both resets.

The minimum lengths cover the reset trees and let the other domain see the
reset for at least two of its cycles, so that its side of the handshake
returns to idle.

Floorplan
---------

The die is three times as wide as high. The partitions stand in a row along
the south edge, each above its own converters, separated by plain channels
of at most 30 um that carry only the ring links, the clock and reset trunks
and scan. The top's strip runs along the north edge over all four
partitions. The two report buffers sit flush with the north edge in its
middle, pins facing south, with the output stage between them at the north
pins. Each partition's report port has an input register in the strip right
above it. The ring master is at the west end and the sequencer at the east
end.

Inside a partition, the ADC pins lie along the south edge under the
channel. The waveform memory sits flush with the north-west corner and the
walk memory, mirrored, flush with the north-east corner, both with their
pins facing south. ``clk_core`` and the other north pins lie in the gap
between them. The correlator and CFAR occupy the south and middle. With two
channels, channel 0 takes the west half and channel 1 the mirrored east
half, each with its waveform memory in the north corner and its walk memory
below it, at least 40 um apart for pin access.

Partitions route signals on Metal1 to Metal5 and carry their grid on Metal5
and TopMetal1. The top routes signals up to TopMetal1 and keeps TopMetal2
for power. The 3% static IR-drop limit per rail is shared as 1.5% in a
partition and 1.5% at the top.

Clocking
--------

``clk_core`` enters in the middle channel at the south edge and runs north
to an H-tree in the strip that feeds the four partitions' clock pins (on
the north edge, in the gap between the memories) at equal length. The top's
tree delays its own registers to the mean arrival at the partitions'
registers, so that flat timing across the boundary sees one clock, and the
partition's constraints carry the top's latency to its clock pin as source
latency. Rows for hold delay cells are reserved beside the ADC input
registers and under each memory's pin edge.

The top's two report buffers are clocked from the tap of the top's tree
through a buffer of their own, ahead of the register tree, with delay
buffers that set them 0.65 ns earlier than the top's registers at the slow
corner. This skew is designed. A read takes 5.15 ns from the clock at the slow
corner, the longest path in the strip, and gains the skew. Address, data
and controls are written from registers and lose it from their setup
margin, which the budget below holds. Clocked with the registers, the
memories' inputs would need about 800 hold delay cells at the fast corner.

================================= ==============================
skew budget at the report buffers value
================================= ==============================
memories before the top registers 0.4 to 0.9 ns, slow corner
write setup margin after the skew at least 0.5 ns, slow corner
================================= ==============================

The clock report lists the memories' arrival against the registers'.

Sizes
-----

The plan's sizes assumed two channels per partition at about 8,750 cells
each. A channel synthesizes to about 17,900 cells, so the planned size of a
partition is corrected to that of one channel with its ring node, report
port and configuration. The locked ceilings are unchanged.

================ ================= ======================= ===============
level            cells (corrected) macros                  locked ceiling
================ ================= ======================= ===============
``mer_part``     19,700            1 x 256x32, 1 x 256x16  35,000
``mer_top`` own  6,600             2 x 256x64              24,000
die              85,400            10
================ ================= ======================= ===============

The counts are those of the first synthesis, per module, in the run
records.

Coupar-MER8
-----------

Coupar-MER8 is the eight-channel receiver of the requirements, built from
the same RTL as a derivative and released as 2.0. It keeps the function,
clocks, modes, port prefixes and port budgets of release 1.3 and gives each
partition two channels, so the chip has eight channels and 18 memories.
Releases 1.0 to 1.3 keep one channel per partition, because a partition of
two channels synthesized to 38,620 cells against the planned 17,500 (see
the start of this document), and they are not changed by the derivative.

================ ===================================== ==========================================
level            instances                             contents
================ ===================================== ==========================================
``mer8_part``    ``u_part0`` to ``u_part3``, west to   two channels (``CHANNELS`` = 2), ring node,
                 east                                  report port, shot input, spare cells,
                                                       2 x 256x32 and 2 x 256x16 memories
``mer8_top``     one                                   sequencer, report merge with its four link
                                                       buffers, 2 x 256x64 report buffers, report
                                                       stream, ring master, top node, spare cells
================ ===================================== ==========================================

``mer8_part`` is ``mer_part`` with ``CHANNELS`` = 2, written as a module of
its own because the top instantiates a hardened partition without a
parameter override. ``u_partP`` serves channels ``2P`` (local channel 0) and
``2P + 1`` (local channel 1). ``mer8_top`` is ``mer_top`` with ``CHANNELS``
= 2 and ``mer8_part`` in place of ``mer_part``. Both stand in ``rtl/mer8``,
apart from the shared RTL, so that the levels of release 1.3 still
synthesize from the files they were built from. Ports, report words and
registers are given in the interface description.

Sizes of Coupar-MER8
~~~~~~~~~~~~~~~~~~~~

================ ========= ========== ================= ======== ===========
level            planned   expected   first synthesis   memories ``cells``
================ ========= ========== ================= ======== ===========
``mer8_part``    17,500    38,700     38,644            4        35,000
``mer8_top`` own 12,000    7,000      not recorded      2        24,000
die              82,000    162,000                      18
================ ========= ========== ================= ======== ===========

The planned sizes are the requirements'. The limits keep them, with twice
each as the ``cells`` setting, and the sign-off's size check allows
synthesized cells up to 1.5 times that setting, 52,500 for the partition
and 36,000 for the top. The expected sizes are the corrected plan. The
partition's is the first synthesis of two channels with the report limit
added, and the top's is the corrected 6,600 of ``mer_top`` with some room,
since its units change only in the channel field and the readback decode.
The die's is four partitions and the top.

The first synthesis of ``mer8_part`` (``make synth BLOCK=mer8_part``, run
r22) counted 38,644 cells without the memories, above the ``cells`` setting
and within the size check's allowance. The top's first synthesis is not yet recorded.

The floorplans below are the plan's estimates. Their areas come from the
one-channel partition, 327,000 um2 of synthesized cells and about 370,000
um2 after scan replacement, doubled less the ring node, report port and
shot input that two channels share, and from 155,200 um2 of memories
(2 x 49,489 and 2 x 28,127 um2). At 56% the partition's core is about
1.57 mm2. The run record of the derivative's first full pass replaces
these figures, and the outline then joins the limits as a goal.

Partition floorplan of Coupar-MER8
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core is about 1.16 mm wide and 1.36 mm high, in a die of about 1.18 x
1.37 mm, set by the starting utilization of 56% and by the die's 3:1 ratio.
Local channel 0 takes the west half and local channel 1 the east half,
mirrored about the partition's vertical centre line.

Each half has its waveform memory (416.64 x 118.78 um) flush with its north
corner and its walk memory (236.8 x 118.78 um) flush with its side edge
below it, with 40 um between the two rows. Every memory has its pins on its
south edge across its whole width, and every read bus goes into a register
at the macro's pins. The walk memory's top edge faces the outer 236.8 um of
the waveform memory's pin edge, so more than half of the waveform memory's
pins leave sideways through the 40 um gap, which holds about 95 tracks on
each of Metal3 and Metal5.

The north gap between the two waveform memories is about 320 um wide. It
holds ``clk_core`` and the 86 ``shot_*`` and ``rpt_*`` pins at about 3.5 um
pitch, with the shot input and the report port below them. The shot
broadcast runs from there to both halves, about 600 um. The 48 ADC pins lie
along the south edge, 24 under the middle of each half, at about 14.7 um
pitch. Each channel's correlator, CFAR, baseline and edge units occupy the
south and middle of its half, with its capture unit and echo table toward
its memories. ``ring_in_*``, ``rst_core_n``, ``rst_ring_n``, ``clk_ring``
and ``scan_*`` are on the west edge below the walk memory, and
``ring_out_*`` on the east edge. The ring node stands near the west edge
with the configuration that both channels share.

The grid is that of ``mer_part``: Metal1 rails, Metal5 straps over every
memory across its Metal4 supply pins, and TopMetal1 straps and pins at the
partition's pitch. Signals route on Metal1 to Metal5. Rows stay free for
hold delay cells beside the ADC input registers and under each memory's pin
edge, the 40 um gaps included. Spare clusters are placed with the design at
placement, with the mix and the distance rule of release 1.2, and not by a
later ECO.

The partition's known risk stands here in full. Four memory strips block
Metal1 to Metal4 beside the correlators' adder trees and the 48-bit ADC
bus, at 56%.

Top floorplan of Coupar-MER8
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The four partitions stand in a row above the south edge, separated by
29.76 um channels, with the top's port buffers in the rows below them, as
in ``mer_top``. The strip above them holds the top's own cells and the two
report buffers (784.48 x 118.78 um each), flush with the north edge, pins
facing south, with the output stage between them at the ``rpt_*`` pins.
The buffers keep ``mer_top``'s gap of about 1,080 um, centred on the middle
channel, and do not follow the wider partitions' north pins (review row
DV-1). The four link buffers of the merge stand together beside the merge,
between the report buffers, so that the long wire from each partition's
port register to its link buffer runs from flop to flop and the merge's
round robin and word multiplexer stay local. The ring master is at the west
end and the sequencer at the east end, beside the ``tx_*`` pins.

The strip's height is the largest of three figures:

* The top's own cells, about 7,000, and the report buffers need about
  170 um at the 52% of ``mer_top``.
* The die's 3:1 ratio over the row of partitions gives about 200 um.
* Under each report buffer's inner end, the band between the partitions'
  north edge and the buffer's pin edge carries every horizontal wire of the
  strip on Metal3 and Metal5, on tracks 0.42 um apart of which global
  routing keeps 10% and 5% free. About 400 nets crossed the first buffer's
  inner end on the placement of run r14. In ``mer8_top`` the north pins of
  ``u_part1`` lie partly under the west buffer and those of ``u_part2``
  under the east one, so the report link of a middle partition crosses
  there as well, about 460 nets in all. They need a band of about 104 um.
  With the buffer's 118.78 um, less the 15.12 um margin above the
  partitions that the strip does not count, the strip is about 210 um.

The band sets the strip at about 210 um, and the die is about 4.87 x
1.62 mm (7.9 mm2), a little wider than the row of partitions.

The grid, the layers and the port sides are those of ``mer_top``. The ring
ports, ``scan_en``, ``scan_mode`` and every scan port but those of
``u_part0`` enter on the west edge beside the strip, 92 pins at about
2.2 um pitch. The west edge is about 400 um longer than ``mer_top``'s.
Each 29.76 um channel carries about 21 vertical nets against about 90 free
tracks.

Clocking of Coupar-MER8
~~~~~~~~~~~~~~~~~~~~~~~

The clocks, their ports and the modes are those of ``mer_top``.
``clk_core`` enters in the middle channel at the south edge and runs north
to an H-tree in the strip that feeds the four partitions' clock pins at
equal length. The partitions stand about 1,210 um apart against 894 um in
``mer_top``, so the H-tree is about a third wider, with bars and arms a
third longer, and the trunk is about 400 um longer. The partition's constraints start from the
source latency of ``mer_part``, and both the partitions' source latency and
the delay buffers that set the report buffers' designed early clock are
derived again from the built tree, as the integration notes describe for
``mer_top``. The skew budget of the report buffers does not change.

Shot timing of Coupar-MER8
~~~~~~~~~~~~~~~~~~~~~~~~~~

With two channels per partition the merge takes up to 4 (8 x 2 + 1) = 68
echo and end words a shot (review row RL-10). The table below follows one
shot at ``P`` = 640 and ``D`` = 255 through the RTL, with full tables in
all eight channels and report limits of 0, the case with the most words.
Cycles count from ``T(n)`` as in Shot timing, and an event is given in the
cycle in which its signal is high.

=================== ==========================================================
cycle               event
=================== ==========================================================
``T(n) + 257``      ``shot_window`` at the partitions' pins (``tw``)
``T(n) + 512``      last pair of the window (``tw + 255``)
``T(n) + 513``      the top's window close, with which the merge takes a
                    report buffer and registers the shot's header
``T(n) + 542``      each channel's close marker reaches its echo table behind
                    the window's last possible echo (``tw + 285``)
``T(n) + 543``      every table starts to send, and each report port takes
                    the entries of local channel 0 first
``T(n) + 544``      the first echo word of each partition on its ``rpt_data``
                    pins
``T(n) + 545``      that word in the port register above the partition
``T(n) + 546``      the merge takes its first word from a link buffer
``T(n) + 613``      the merge takes the 68th word, the last end word
``T(n) + 614``      the shot is complete, and its buffer is queued for the
                    report stream (without a readback)
``T(n) + 642``      ``shot_start`` of shot ``n + 1`` at the partitions' pins
``T(n) + 643``      shadow load of shot ``n + 1``, at the end of the cycle
=================== ==========================================================

With full tables the merge takes one word in every cycle from
``T(n) + 546``, while the link buffers' ready, registered at the top and
again in the partition, holds back the words that it cannot take yet.
Fewer entries or lower limits only end the merge earlier. Every event from
the window's open on moves with ``tw``, so the last word is taken by
``tw + 356``, and at ``P`` = 640 the tables are taken ahead of the shadow
load for every window offset.

The specification's bound is later than the RTL's cycles. Shot timing lets
the detections run until ``T(n) + 560``, and 68 words at one a cycle then
end by ``T(n) + 628``, which is still ahead of the shadow load at the end of
``T(n) + 643``. The RTL's close marker leaves at ``T(n) + 542``, so the
merge has taken every table by ``T(n) + 613``. An apply that lands while
the tables are sent therefore leaves their limits unchanged.

With a readback, the partition that holds the channel starts its reads
after its own end word, and the merge passes the waveform words after all
four end words. With full tables the last of the 256 reads falls in cycle
``T(n) + 864`` at the latest, 37 cycles before the first capture write of
the next window in cycle ``T(n) + 901``. In the specification's terms the
tables and a readback of one read a cycle use 372 of the 384 cycles from
the window's close to the next window's open.

Timing budgets of Coupar-MER8
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The paths of ``mer_top`` that change with the wider die are these.

======================================== =========================== ===========================
path                                     ``mer_top``                 ``mer8_top``
======================================== =========================== ===========================
sequencer to the farthest partition's    about 3.3 mm                about 4.4 mm
shot pins
port register of an outer partition to   about 1.3 mm                about 1.8 mm
its link buffer beside the merge
link buffer count through the round      +0.064 ns at sign-off (run  local to the merge, at most
robin and word multiplexer to            r21), the top's worst path  about 0.3 mm
``write_data``
``rpt_ready`` to the report stream's     1.07 mm of pins between the unchanged, with the gap kept
gates                                    buffers
report buffers to ``rpt_*``              unchanged                   unchanged
``tx_*`` from the sequencer at the east  unchanged                   unchanged
end
======================================== =========================== ===========================

Every path that crosses the die is registered at both ends, so each is one
buffered wire of up to about 4.4 mm. By estimate the shot broadcast takes
about 2.0 ns at the slow corner, and ``rpt_ready``, which runs about 2.0 mm
to an outer partition, about 0.9 ns of its 2.2 ns budget. The top's worst path of release 1.3 is
not of that kind. It runs from a link buffer's count through the round
robin and the word multiplexer into the report buffer's write register,
with 6.62 ns of data path, and at 0.16 to 0.46 ns per mm any added wire
takes its margin, which is why the link buffers stand beside the merge. If
placed timing at the slow corner still puts these paths below the placement
margin, the link's head word and valid are registered ahead of the round
robin. That costs one cycle, after which the tables are taken by
``T(n) + 629`` in the specification's terms and a readback needs 373 of its
384 cycles. The partition's worst path of release 1.3, from the baseline to
the divider, lies inside one channel and is expected again in each half.
