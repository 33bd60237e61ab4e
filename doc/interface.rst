Coupar-MER interface
====================

This is what is seen at the ports and registers of ``mer_top`` and of the
partition ``mer_part``, and of the eight-channel derivative ``mer8_top``
with its partition ``mer8_part`` of two channels. The function behind it is
given in the specification (:doc:`plan`).

Top ports
---------

========================== ===== ===== ======== ===========================
port                       dir   width clock    meaning
========================== ===== ===== ======== ===========================
``clk_core``               in    1              core clock, 7.5 ns
``rst_core_n``             in    1              core reset, active low
``clk_ring``               in    1              ring clock, 40 ns
``rst_ring_n``             in    1              ring reset, active low
``adc_data``               in    96    clk_core channel ``n`` in bits
                                                ``24n+23:24n``, first
                                                sample in the low 12 bits
``rpt_valid``              out   1     clk_core a report word is offered
``rpt_ready``              in    1     clk_core the host takes it
``rpt_data``               out   64    clk_core report word
``rpt_last``               out   1     clk_core last word of a shot
``tx_strobe``              out   1     clk_core one cycle at each shot start
``tx_code``                out   16    clk_core the shot's code, chip 0 in
                                                bit 15
``ring_req``               in    1     clk_ring start an access
``ring_write``             in    1     clk_ring 1 for a write
``ring_addr``              in    11    clk_ring node in bits 10:8, register
                                                in bits 7:0
``ring_wdata``             in    8     clk_ring write data
``ring_busy``              out   1     clk_ring an access is under way or the
                                                ring is in reset
``ring_done``              out   1     clk_ring one cycle when the access ends
``ring_rdata``             out   8     clk_ring read data, valid with
                                                ``ring_done``
``ring_error``             out   1     clk_ring error, valid with ``ring_done``
``scan_en``                in    1              scan shift enable
``scan_mode``              in    1              scan test mode
``scan_in``, ``scan_out``  in,   36             bits ``8P+7:8P`` are
                           out                  ``u_partP``'s chains,
                                                bits 35:32 the top's own
========================== ===== ===== ======== ===========================

A report word is transferred in each ``clk_core`` cycle in which
``rpt_valid`` and ``rpt_ready`` are both high. ``rpt_valid``,
``rpt_data`` and ``rpt_last`` hold until the word is taken, except across a
core reset, which ends the stream at once.

The host starts one ring access in each ``clk_ring`` cycle in which
``ring_req`` is high and ``ring_busy`` is low. ``ring_write``,
``ring_addr`` and ``ring_wdata`` are taken in that cycle. ``ring_busy`` is
high from the next cycle through the cycle of ``ring_done``, so a new
access can start in the cycle after ``ring_done``. An access to node 5 to 7
sends no frame and ends in the next cycle with the error bit and read data
0. A write that ends without the error bit returns its own byte in
``ring_rdata``, and every access that ends with the error bit returns read
data 0. Requests while ``ring_busy`` is high are ignored.

The ports of ``mer8_top`` are those of ``mer_top`` with a wider
``adc_data``:

========================== ===== ===== ======== ===========================
port                       dir   width clock    meaning
========================== ===== ===== ======== ===========================
``adc_data``               in    192   clk_core channel ``n`` (0 to 7) in
                                                bits ``24n+23:24n``, first
                                                sample in the low 12 bits
========================== ===== ===== ======== ===========================

Its scan ports give bits ``8P+7:8P`` to ``u_partP``'s chains and bits 35:32
to the top's own, as in ``mer_top``.

Partition ports
---------------

The partition's ports are registered inside it. The top connects them as
the table gives. ``mer8_part`` has the same ports with a wider
``adc_data``.

========================== ===== ===== ======== =============================
port                       dir   width clock    meaning
========================== ===== ===== ======== =============================
``clk_core``, ``clk_ring`` in    1              clocks
``rst_core_n``,            in    1              resets, from the top's pins
``rst_ring_n``
``adc_data``               in    24/48 clk_core local channel ``L`` in
                                                bits ``24L+23:24L``, 24
                                                bits in ``mer_part`` and
                                                48 in ``mer8_part``
``shot_start``             in    1     clk_core one cycle per shot
``shot_code``              in    16    clk_core the shot's code, valid with
                                                ``shot_start``
``shot_readback``          in    1     clk_core the shot reads back one of
                                                this partition's channels,
                                                valid with ``shot_start``
``shot_readback_channel``  in    1     clk_core its local channel (0
                                                with one channel)
``shot_window``            in    1     clk_core one cycle, window index 0
``rpt_valid``              out   1     clk_core a word is offered
``rpt_data``               out   64    clk_core the word
``rpt_ready``              in    1     clk_core the top takes it
``ring_in_*``              in          clk_ring frame from the previous node
``ring_out_*``             out         clk_ring frame to the next node
``scan_en``, ``scan_mode`` in    1              test controls
``scan_in``, ``scan_out``  in,   8              chains 0 to 6 in clk_core,
                           out                  chain 7 in clk_ring
========================== ===== ===== ======== =============================

A frame port has ``valid``, ``write``, ``error`` (1 bit each), ``node``
(3 bits), ``addr`` and ``data`` (8 bits each). A frame moves in the cycle in
which ``valid`` is high and stays for one cycle only. Frames reach a node
one at a time, so there is no ready signal.

A partition's word moves to the top in each cycle in which the partition's
``rpt_valid`` is high, and the top never refuses it. The partition raises
``rpt_valid`` only in cycles in which its registered copy of ``rpt_ready``
is high. The top drives ``rpt_ready`` from a register and lowers it while
its input buffer of four words for that partition, counting the word in its
input register, would hold two or more words after the cycle's transfers.
At most two more words then arrive, so no word is lost. The top passes each partition's words on
in the order received.

Report words
------------

Every word carries its type in bits 63:62 and its channel in bits 61:59, so
that each word can be parsed alone. A partition sends its local channel in
bit 59 and zeros in bits 61:60, and the top writes the channel number
``n = P * CHANNELS + L`` into bits 61:59. With one channel per partition
that number is the partition's number ``P``. In ``mer8_top`` a partition
drives bit 59 with its local channel, 0 or 1, and the top writes ``2P + L``
into bits 61:59.

Header (type 0):

======= ====== =============================================================
bits    field  content
======= ====== =============================================================
63:62   type   0
61:59   zero
58:43   shot   shot number
42:41   index  code index chosen by the LFSR
40:25   code   the code sent
24:9    lost   shots lost since the previous header, saturating at 65,535
8       rb     1 when the shot carries a readback
7:5     rbch   channel read back (0 when ``rb`` is 0)
4:0     zero
======= ====== =============================================================

Echo (type 1):

======= ======= ===========================================================
bits    field   content
======= ======= ===========================================================
63:62   type    1
61:59   channel channel 0 to 3, or 0 to 7 in ``mer8_top``
58:56   rank    place in the echo table, 0 for the strongest
55      noedge  no leading edge was found
54:37   range   range in 1/16 sample from the window start, signed
36:29   width   pulse width in 1/16 sample
28:13   peak    peak correlation
12:4    pos     window position of the peak, in samples
3:0     zero
======= ======= ===========================================================

Waveform (type 2):

======= ======= ===========================================================
bits    field   content
======= ======= ===========================================================
63:62   type    2
61:59   channel channel read back
58:52   index   word index ``i``, 0 to 127
51:50   flags1  strong and freeze flags of window index ``2i + 1`` (bit 51
                strong)
49:26   pair1   raw pair of window index ``2i + 1``, first sample low
25:24   flags0  strong and freeze flags of window index ``2i``
23:0    pair0   raw pair of window index ``2i``
======= ======= ===========================================================

End (type 3) is sent by a partition only, with zeros in bits 58:0, and is
never seen on the top's stream.

A shot's words on the stream are its header, then its echoes, then its
waveform words in index order, with ``rpt_last`` on the last. Echoes of one
channel come in rank order, and the echoes of channel ``2P`` come before
those of ``2P + 1`` when a partition has two channels. The order between
partitions is free and depends on
the round-robin merge, so a checker compares echoes per channel.

Ring registers
--------------

Addresses are the low eight bits of ``ring_addr``. An access to an address
that the table does not list returns the error bit and read data 0, and
changes nothing. Registers of local channel 1 (the bank at 0x01, its
apply at 0x03, its counters at 0x18 to 0x1D and its walk zone at 0x28 to
0x2A) exist only with ``CHANNELS`` = 2, in ``mer8_part``. ``mer_part``
answers them as unlisted. Reads of write-only registers return 0 without
error. Writes to read-only registers are answered as unlisted.

Partition node (nodes 1 to 4 for ``u_part0`` to ``u_part3``):

======== ====== ==================================================== ======
address  access register                                             core
======== ====== ==================================================== ======
0x00     r/w    bank of local channel 0                              no
0x01     r/w    bank of local channel 1                              no
0x02     w      apply the bank of local channel 0                    yes
0x03     w      apply the bank of local channel 1                    yes
0x10     r      detections, channel 0, bits 7:0 (snapshot)           yes
0x11     r      detections, channel 0, bits 15:8 of the snapshot     no
0x12     r      detections, channel 0, bits 23:16 of the snapshot    no
0x13     r      rejected pulses, channel 0, bits 7:0 (snapshot)      yes
0x14     r      rejected pulses, channel 0, bits 15:8                no
0x15     r      rejected pulses, channel 0, bits 23:16               no
0x18-1D  r      as 0x10 to 0x15 for channel 1
0x20     r/w    walk pointer of channel 0; a write clears it, a      no
                read returns it
0x21     r/w    walk entry low byte: a write holds it, a read        read
                fetches the entry at the pointer and returns bits
                7:0
0x22     r/w    walk entry high byte: a write stores the held low    write
                byte and this byte at the pointer, a read returns
                bits 15:8 of the fetched entry; both increment the
                pointer
0x28-2A  r/w    as 0x20 to 0x22 for channel 1
======== ====== ==================================================== ======

A store that ends with the error bit leaves the pointer unchanged and the
entry at the pointer undefined until it is stored again, and a fetch that
ends with the error bit leaves the fetched copy unchanged.

An apply copies the bank of the local channel that its address names into
that channel's pending registers, and never touches the other channel's
pending or shadow registers. Each channel's pending registers then move to
its shadow registers at the next shot start, or at once while that channel
is disabled, so the two channels of a partition take their banks
independently. In ``mer_part``, 0x02 applies the one bank and 0x03 is
unlisted.

Top node (node 0):

======== ====== ==================================================== ======
address  access register                                             core
======== ====== ==================================================== ======
0x00     r/w    sequencer bank                                       no
0x02     w      apply the sequencer bank                             yes
0x03     r/w    readback: a write of ``c`` arms a readback of        yes
                channel ``c[2:0]``, a read returns bit 7 armed and
                bits 2:0 the channel last written (0 after a core
                reset), also once a shot has taken the arm; a
                channel number of four times ``CHANNELS`` or more
                (4 or more in ``mer_top``) is answered with the
                error bit and changes nothing, and ``mer8_top``
                takes every number from 0 to 7
======== ====== ==================================================== ======

The readback arm is held in the core domain and is cleared when a shot
start takes it.

Accesses marked "core" use the crossing handshake. They are answered with
the error bit at once while the core domain is in reset, and with the error
bit when a reset of either domain stops them.

Channel bank (128 bits, first byte written is bits 127:120):

========= ============== ====================================================
bits      field          meaning
========= ============== ====================================================
0         enable         the channel runs
7:4       k              baseline shift, clamped to 2 to 12
11:8      m              undershoot decay shift, clamped to 2 to 12
27:16     L              freeze level
39:32     H              hold-off in pairs, values below 8 act as 8
51:40     N              maximum return length in pairs, 0 acts as 1
63:52     S              strong-return level
71:64     G              undershoot gain
79:72     alpha          CFAR scale, in 1/16
95:80     offset         CFAR offset
107:96    E              edge level
114:112   R              report limit: the channel sends the entries of ranks
                         0 to R - 1 of its echo table, 0 acts as 8
========= ============== ====================================================

Sequencer bank (128 bits):

========= ============== ====================================================
bits      field          meaning
========= ============== ====================================================
0         run            the sequencer runs
31:16     P              shot period in cycles, values below 640 act as 640
39:32     D              window offset in cycles, values below 16 act as 16
63:48     code 0
79:64     code 1
95:80     code 2
111:96    code 3
127:112   seed           LFSR seed, 0 acts as 1
========= ============== ====================================================

Other bits are stored and have no effect. Every bank is zero after its
ring reset, and every shadow and pending register is zero after the core
reset, so the channels are disabled and the sequencer is stopped.

Requests that meet
------------------

================================ ============================================
case                             outcome
================================ ============================================
apply while a shot runs          the bank that the apply names is copied at
                                 once and takes effect at the next shot
                                 start; a channel that is disabled takes it
                                 at once
second apply before the shot     the second replaces the first in the
start                            pending registers; a first apply that found
                                 the channel disabled has already taken
                                 effect, and the second takes effect at the
                                 next shot start
bank write after an apply        no effect until the next apply
apply of one local channel       the named channel's bank is loaded, and the
(``mer8_part``)                  other channel's pending and shadow registers
                                 keep their values, so the other channel runs
                                 on unchanged
applies of both local channels   each takes effect at the first shadow load
around a shot start              after the core has performed it, so the two
                                 channels can change at different shots
apply of one channel between two the named channel's bank is loaded; the
writes of the other channel's    other channel's pending and shadow registers
bank                             and its partly written bank are unchanged,
                                 and that bank takes effect only at its own
                                 apply after its last write
apply of a channel between two   the bank is copied as it stands, shifted by
writes of its own bank           the bytes written so far; the host writes
                                 all 16 bytes before it applies
ring reset alone, then one       both banks are zero after the reset, and
channel's bank restored and      both channels keep their pending and shadow
applied                          registers; the restored channel takes its
                                 bank, and the other runs on with its shadow
                                 configuration and its counters, with an
                                 apply of it that was still pending moving at
                                 the next shot start
apply in the first ring cycle    performed, since ``ring_busy`` is low only
after a ring reset ends          once the ring is out of reset; the named
                                 channel's cleared bank, with its enable bit
                                 at 0, is loaded, so that channel stops at
                                 the next shot start or, if disabled, stays
                                 stopped, and the other channel is unchanged
apply in the first ring cycle    performed at every node; the reset left both
after a core reset ends          channels disabled with cleared pending
                                 registers, so the named channel takes its
                                 bank at once and the other stays disabled
                                 until its own apply; an access that the
                                 master accepts in the ring cycle in which
                                 ``rst_core_n`` rises can still find the
                                 node's copy of the core's reset state
                                 asserted, and it then ends with the error
                                 bit and changes nothing
apply in the first ring cycle    performed without the error bit, since
after both resets end together   ``ring_busy`` falls three ring cycles after
                                 the ring reset ends, when the node's copy of
                                 the core's reset state has released; the
                                 named channel's cleared bank is loaded, both
                                 channels stay disabled, and a bank written
                                 afterwards takes effect only at its own
                                 channel's apply
counter snapshot during a        the snapshot holds every detection made up
detection                        to the core cycle of the copy, and the copy
                                 is of one cycle
walk write against lookups       the write uses a cycle without a lookup;
                                 lookups that start after the acknowledge see
                                 the new entry
walk read against lookups        as a walk write
waveform capture against         the window's writes and the readback's
readback                         reads never meet, since the readback ends
                                 before the next window opens at the minimum
                                 period while the window offset does not
                                 fall; the host arms no readback for the last
                                 shot before it lowers the offset by more
                                 than ``P - 640``, and where it does, the
                                 writes take the memory and the readback's
                                 later pairs repeat the last pair read before
                                 them (Shot timing in the specification)
report buffer fill against       a buffer fills only after it has drained;
drain                            a shot without a free buffer is lost
full echo table                  a weaker echo is dropped, a stronger one
                                 replaces the weakest
apply of a new report limit      the table is sent with the limit of its own
while a table is sent            shot, and the new limit holds from the next
                                 shot start; the echoes held back are not
                                 counted as lost
lost shots                       counted in the next header that is written
readback armed twice before a    the later channel is read back
shot
core reset during a ring access  the access ends with the error bit
ring reset during an access      the frame is lost and the host sees
                                 ``ring_busy`` until the ring is out of
                                 reset; an apply or walk write that the core
                                 had already performed keeps its effect, and
                                 any other access leaves the core unchanged
apply near a shot start          an apply takes effect at the first shadow
                                 load after the core has performed it, and
                                 one performed in the cycle of a load takes
                                 effect at the following load; an apply whose
                                 access ends before ``tx_strobe`` of shot
                                 ``n`` takes effect at shot ``n``, one that
                                 starts after it at shot ``n + 1``, and for an
                                 access that spans it either shot is correct
core reset during a shot         the stream ends at once, a shot partly sent
                                 ends without ``rpt_last``, buffered shots
                                 and unsent tables are discarded without
                                 being counted as lost, and the next header
                                 is that of shot 0 with a lost count of 0
================================ ============================================
