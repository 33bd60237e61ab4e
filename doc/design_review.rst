Design review
=============

The plan was reviewed against the requirements before design work began,
and a second set of cases was worked through the plan later. Each finding
below names its failing case, its severity, the fix now in the
specification (:doc:`plan`) or the reason for none, and the test or run that
covers it. Bench runs are named by their plusargs in ``design.json``.

Findings of the first review
----------------------------

===== ======== ================================== ================================= ===============================
id    severity failing case                       fix                               covered by
===== ======== ================================== ================================= ===============================
DR-1  high     A readback interleaves waveform    Every word carries type and       bench run ``readback``: all
               words with echo reports of other   channel. Waveform words pass the  four channels with full tables
               partitions, and a waveform word    merge only after all four end     of eight echoes in six shots,
               has no room for a type, so the     words. A waveform word holds two  and a readback of channel 1 in
               host cannot parse the shot.        pairs with two flags each and     shot 0; every echo parses and
                                                  its index.                        the last 128 words equal the
                                                                                    captured window
DR-2  high     The width over a whole coded       Every code starts with a one chip bench run ``clipped``: one
               return saturates, and over the     and three zero chips, forced by   clipped return under each code
               first chip run it depends on the   the sequencer. The trailing edge  at several amplitudes gives
               code, so the walk correction jumps is the first falling crossing     one width and range per
               from shot to shot.                 after the leading one.            amplitude
DR-3  high     The baseline starts at 0 with the  The baseline is loaded from the   bench run ``baseline``: idle
               input at 2048, every sample is     first pair of a run. A freeze     2048 through start, a +500
               over the freeze level, and the     longer than the maximum return    step, an enable during
               baseline is frozen for ever.       length is cleared and locked out  traffic
                                                  while the residual stays high.
DR-4  high     A return leaks into the baseline   The pair that updates the         bench run ``baseline``:
               before its freeze takes effect,    baseline is delayed to meet its   full-scale steps on a settled
               and truncation offsets the         own freeze decision. Baseline and baseline for several k
               estimate by up to 2^k.             undershoot carry 12 fractional
                                                  bits, and k is clamped to 2..12.
DR-5  high     The baseline follows the tail that The update uses the corrected     bench run ``baseline``: two
               the undershoot tracker removes,    pair, the freeze residual         strong returns 30 cycles apart
               and a second return replaces the   includes the undershoot, and each with their tails
               first tail.                        strong pulse adds a term in
                                                  proportion to its area, with
                                                  saturation.
DR-6  medium   Every clean return also counts as  The interval is judged on the     case ``counters``, played by
               rejected, and a short hold-off     freeze flag delayed by the        the bench run ``baseline``
               splits one return.                 detection latency. The hold-off   after its own case and run to
                                                  acts as at least eight pairs.     its end by the bench runs
                                                                                    ``reset_ring`` and
                                                                                    ``reset_core``: a clean return
                                                                                    gives +1 detection and +0
                                                                                    rejected, a foreign code +0 and
                                                                                    +1
DR-7  high     A ring reset after an odd number   Four-phase handshake whose flops  bench runs ``reset_ring`` and
               of operations replays one, and a   on both sides return to idle on   ``reset_core``
               core reset during a counter read   either reset. The node answers
               holds the frame for ever.          with the error bit while the core
                                                  is in reset.
DR-8  medium   An apply held until the shot       The core copies the banks into    bench run ``ring`` at a period
               boundary stalls the ring for up to pending registers at once and     of 4,000 cycles
               491 us.                            moves them at the shot start.
DR-9  high     The one-cycle baseline update does Pair sum registered ahead,        synthesis and placement of
               not fit 7.5 ns with default        hand-built parallel-prefix loop,  ``mer_part``: worst baseline
               adders, and the loop register has  and a second copy of the baseline loop path at the slow corner
               13 loads.                          for the corrected samples.
DR-10 medium   Unbudgeted clock latency fails     The top's tree is balanced to the flat timing of the die at both
               hold on the ADC inputs in flat     partitions' mean register         corners (next milestone)
               timing, and memory inputs need up  arrival, the partition carries
               to 0.92 ns of hold.                the top's latency as source
                                                  latency, and rows are reserved
                                                  for hold cells.
DR-11 medium   The units of a partition come to   Cells per module are counted at   first synthesis, recorded in
               about 21,000 cells against 17,500  the first synthesis, and the      ``runs/``
               planned.                           planned size is corrected there.
===== ======== ================================== ================================= ===============================

Cases of the second review
--------------------------

==== ======== =================================== ================================ ===============================
case severity failing case                        fix                              covered by
==== ======== =================================== ================================ ===============================
1    high     Clipped returns widened to three    Of equal peaks within eight      bench run ``clipped``: widened
              samples correlate to a third of     samples the earliest wins, and   three-sample pulses give one
              their peak and tie with a false     the edge search starts eight     echo with its range at the
              position six samples early.         samples ahead of the peak.       first chip's edge
2    high     With two-sample pulses the peak     The edge search spans eight      bench run ``clipped``
              lies one sample late, and the first samples either side of the peak
              rising crossing in the code span    and takes the first crossing.
              belongs to the second one chip.
3    medium   A weak echo is detected but never   Without a rising crossing the    bench run ``clipped``: weak
              crosses the edge level, so its      range is the peak's position,    echoes carry the flag. A noise
              range is undefined.                 the walk is skipped and the echo spike on a later chip inside
                                                  is flagged.                      the search span can still give
                                                                                   a late edge, which stays open
4    high     Averaging the signed correlation    The noise estimate is the mean   bench run ``noise``
              gives no noise adaptation.          of the absolute correlation.
5    high     A ring reset during an apply or a   Crossed data is staged and       bench runs ``reset_ring`` and
              walk write commits a mixture of old committed only after the source  ``reset_both``
              and cleared bits in the running     domain's reset state stayed
              core.                               inactive for two cycles.
==== ======== =================================== ================================ ===============================

Review of the report limit
--------------------------

The change request of release 1.1 adds a report limit to each channel bank.
Before the RTL changed, the requirements and the changed specification and
interface were given to a reviewer with no part in the change, who worked
the cases below against the documents alone. The fixes are in the
specification and the interface, and no finding needed a change of the
RTL beyond the limit itself.

===== ======== ====================================== ====================================== ==================================
id    severity failing case                           fix                                    covered by
===== ======== ====================================== ====================================== ==================================
RL-1  high     R = 3 in every bank, a core reset in   The core reset paragraph of Echo table bench run ``limit``: a core reset
               mid-shot, then the apply that the host now says that the bank keeps its limit inside shot 1, a bank read back
               makes after it. The bank keeps R = 3,  and the apply after the reset loads it with its limit, then an apply of
               so the apply loads 3 again, while the  again.                                 the kept banks. The shots after it
               text said that whole tables return.                                           are sent with the kept limits 1,
                                                                                             3, 7 and 0.
RL-2  high     P = 640, a readback in shot n with D = No hardware change in release 1.1.     bench run ``limit``, case
               255, and D = 16 from shot n + 1. The   Shot timing now states that the 384    ``applies``: the readback of shot
               gap from the close of window n to the  cycles hold while D stays the same,    0, with D unchanged after it,
               open of window n + 1 is 145 cycles,    that the host arms no readback for the equals the model's. That of
               and the readback meets the next        last shot before it lowers D by more   channel 0 in shot 15, after which
               capture.                               than P - 640, and what such a readback D falls from 255 to 16, holds its
                                                      returns.                               window's first pairs and then
                                                                                             repeats the last of them, and that
                                                                                             of channel 0 in shot 16 equals the
                                                                                             model's, so the capture it met is
                                                                                             whole. A sequencer that stretches
                                                                                             the period is left to the next
                                                                                             change of the top.
RL-3  medium   A disabled channel takes an apply that Echo table now says that a channel     bench run ``limit``, case
               enables it with R = 2, and a second    enabled by the apply sends the current ``applies``: channel 2, disabled
               apply with R = 6 lands in the same     window's table with the new limit, and until an apply with R = 2 in shot
               window. The text said that a limit     that a later apply waits for the next  17, sends that window's four
               taken at once has nothing to act on.   shot start. The interface row for a    echoes with the limit 2, and a
                                                      second apply says the same.            second bank with R = 6 and a CFAR
                                                                                             offset of 2000, applied later in
                                                                                             shot 17, holds from shot 18, so
                                                                                             the weak return between the two
                                                                                             applies is still detected.
RL-4  medium   A running channel with R = 5 takes an  Echo table now says that the pending   bench run ``limit``: a ring reset
               apply of R = 2, and a ring reset       and shadow limits stay through a ring  in shot 9 keeps the shadow limits
               follows in the same shot. The pending  reset, and that an apply after it      through shots 9 and 10, and a ring
               R = 2 still moves at the next shot     copies the cleared bank.               reset after the apply for shot 11
               start, while the text said that the                                           and before that shot starts keeps
               channel keeps its limit until the next                                        the pending limit, which shot 11
               apply.                                                                        is sent with.
RL-5  medium   A ring reset after the core side has   Resets and the interface row for a     bench run ``limit``, case
               performed an apply but before the ring ring reset during an access now say    ``applies``: a ring reset four
               side saw its acknowledge. The pending  that an apply or walk write already    ring cycles before the end of an
               registers hold the new banks, while    performed keeps its effect.            apply of node 1, after the node
               both documents said that the core is                                          has passed the frame on, loses the
               unchanged.                                                                    access, and the limit of 7 holds
                                                                                             from shot 19. A reset between the
                                                                                             core's apply and the ring side's
                                                                                             sight of the acknowledge is run by
                                                                                             ``reset_ring``, which accepts
                                                                                             either outcome there.
RL-6  medium   A core reset while a shot is half way  Resets and a new interface row give    bench runs ``baseline`` and
               out on the stream. Neither document    the outcome, and the handshake rule of ``limit``, between their two
               said that the stream ends at once,     the report port names the exception.   cases: a core reset after 20 words
               without ``rpt_last``, with buffered                                           of a readback shot, with the other
               shots dropped and not counted.                                                buffer full and a shot lost. No
                                                                                             word follows, and the next case's
                                                                                             first header is that of shot 0
                                                                                             with a lost count of 0.
RL-7  medium   An apply whose ring access spans       A new interface row gives the rule:    bench run ``limit``, case
               ``tx_strobe`` of shot n. The documents before ``tx_strobe`` of shot n at shot ``applies``: at the start of shot
               gave no rule in port terms for the     n, after it at shot n + 1, either shot 12 an apply that ends before
               shot from which the new limit holds.   for an access that spans it.           tx_strobe holds from shot 12, one
                                                                                             that spans it holds from shot 12
                                                                                             or 13 and the bench records which,
                                                                                             and one that starts after it holds
                                                                                             from shot 13.
RL-8  low      R = 3 against a table of two entries.  Echo table now names the min(R, n)     bench run ``limit``: limits 0, 1,
               The text named the R strongest, which  strongest, and the earlier of equal    3 and 7 against empty, partial and
               are three.                             peaks first.                           full tables, among them 7 against
                                                                                             three entries and 0 against five.
                                                                                             In shots 9 and 10, limits 0, 1, 2
                                                                                             and 5 meet full tables that 16 to
                                                                                             18 echoes entered, eight or more
                                                                                             of them by replacing the weakest
                                                                                             entry. Case ``applies``, channel
                                                                                             3: five equal peaks behind a
                                                                                             weaker first echo, sent with
                                                                                             limits 3 and 2, the earliest
                                                                                             first.
RL-9  low      A bank of zeros has its enable bit at  Echo table now speaks of a channel     the eleven runs of release 1.0,
               0 and sends nothing, while the text    whose bits 114:112 are left at zero.   unchanged, with bits 114:112 at
               said that it sends the whole table.                                           zero
RL-10 low      CHANNELS = 2, which the specification  Shot timing gives 4 (8 CHANNELS + 1)   bench run ``limit``: seven applies
               allows. The merge then takes up to 68  words, and Echo table gives the cycles that start from 36 cycles before
               echo and end words, not 36, and the    of the close, the detections, the      to 105 cycles after a window's
               claim that a table is sent before the  merge and the shadow load at P = 640   close at P = 1280 and D = 30, and
               next shot starts was given without its and D = 255.                           in its case ``applies`` two that
               working.                                                                      start 10 cycles before and after
                                                                                             the close at P = 640 and D = 255,
                                                                                             land while the tables are sent and
                                                                                             hold from the next shot. Two
                                                                                             channels per partition are not
                                                                                             exercised.
RL-11 low      The field R shares its name with the   Cycle numbering now writes X(c) for    none needed, since the change is
               notation R(c) of Cycle numbering.      the value of register X during cycle   to wording only
                                                      c.
===== ======== ====================================== ====================================== ==================================

Review of the eight-channel derivative
--------------------------------------

The plan of Coupar-MER8 was reviewed against the requirements in the same
way, across ordinary operation, limits and mode changes, and budgets. Its
two findings are below. Their fixes are in the specification's section on
Coupar-MER8 and in the interface.

===== ======== ====================================== ====================================== ==================================
id    severity failing case                           fix                                    covered by
===== ======== ====================================== ====================================== ==================================
DV-1  high     The top's worst path of release 1.3 is The report buffers keep the gap of     placement of ``mer8_top`` at the
               not registered at both ends. It runs   ``mer_top``, about 1,080 um, centred   slow corner, with ``write_data``,
               from a link buffer's count through the on the middle channel. The four link   the link counts and the report
               round robin and the word multiplexer   buffers stand together beside the      stream's gates against the
               into ``write_data``, +0.064 ns at      merge, so the long wire runs from each placement margin, then flat timing
               sign-off with 6.62 ns of data path on  partition's port register to its link  of the routed die at both corners,
               its twin. With the report buffers      buffer, flop to flop. If placed timing with the figures in the run
               spread to follow the wider partitions' still puts these paths below the       records. Runs r24 and r26 give
               north pins, their gap grows from 1,077 placement margin, the link's head word them: the merge's paths meet the
               um to about 1,521 um, the outer link   and valid are registered ahead of the  margin at placement, the stream's
               lies 1.81 mm from the merge's centre   round robin, at the cost of one cycle  ``capture1`` holds +0.141 ns against
               instead of 1.34 mm, and at 0.16 to     (Timing budgets of Coupar-MER8).       0.15 ns, and on the routed die the
               0.46 ns per mm the slack becomes -0.01                                        report buffers' inputs keep
               to -0.15 ns. The 66 ``rpt_*`` pins                                            +1.888 ns and ``rpt_ready`` +0.173
               would also spread over 1.5 mm, where                                          ns at the slow corner.
               ``rpt_ready`` to the stream's gates
               already missed flat timing by 0.053 to
               0.073 ns at 1.07 mm (runs r10 and
               r11).
DV-2  medium   One apply (0x02) copies every bank of  Each local channel has an apply of its the derivative's bench runs on
               its node. With two channels, the host  own, 0x02 for local channel 0 and 0x03 ``mer8_top`` at P = 640. After a
               restores channel 2P after a ring reset for local channel 1, and an apply      ring reset alone, channel 2P is
               alone and applies it, which also loads never touches the other channel's      restored and applied alone, and
               channel 2P + 1's cleared bank and      pending or shadow registers. With one  channel 2P + 1 runs on with its
               stops that running channel for one or  channel 0x03 is unlisted, and          configuration and counts. An apply
               more shots (a shot every 4.8 us at P = ``mer_part`` is unchanged. The         of channel 2P between two writes
               640, about 8 us to restore one bank),  interface gives the registers and the  of channel 2P + 1's bank loads
               and its baseline loads again when it   outcome of each case below.            nothing into 2P + 1. Each channel
               is enabled. An apply between two                                              is applied in the first ring cycle
               writes of channel 2P + 1's bank loads                                         after each reset ends.
               that bank shifted.
===== ======== ====================================== ====================================== ==================================

Cases of the partition floorplan for one channel
------------------------------------------------

The cases below were worked on the floorplan database of the partition,
after its power grid, while the first run of the flow on it was under way.

===== ======== ==================================== ================================== ===============================
case  severity failing case                         fix                                covered by
===== ======== ==================================== ================================== ===============================
FP-1  low      The 86 north pins and clk_core crowd None needed, since every edge      ``make check`` (pin sides),
               the 195.20 um north gap between the  keeps at least four tracks between global route of the first run
               memories closer than the pin layer's pins and Metal3 carries only the   r12
               tracks allow. This holds. The 87     side edges.
               Metal4 pins span 434.88 to 608.16 um
               at 1.92 um, four Metal4 tracks, and
               clk_core keeps 5 um to its
               neighbours. The south edge has 24
               Metal4 pins at 21.60 um, the west 43
               and the east 22 Metal3 pins at 18.48
               and 36.54 um at least.
FP-2  medium   The top's strip of 192.78 um leaves  None now. If the top's global      global route of the first run
               89.12 um between the partitions'     route overflows under the buffers, r12 (top)
               north edge and the report buffers'   the strip allowance of 225 um is
               pin edge, against 244.10 um before,  raised in the partition's
               for the report paths of four         settings, which rebuilds the
               partitions and the shot broadcast.   partition.
               This holds with little margin. The
               band has 212 tracks each on Metal3
               and Metal5, 286 after the global
               route's reserves. The worst cut,
               either side of the 120 um gap
               between the buffers, carries 132
               report nets and 20 shot nets, 152
               nets or 53% of the 286 tracks. The
               north pins of partitions 1 and 2
               (1351.92 to 1525.20 um and 2245.92
               to 2419.20 um) lie under the
               buffers' pin edges.
FP-3  high     clk_core moved from the partition's  The core trunk in the top's clock  clock stage and global route of
               centre (464.64 um in the former      script rises straight up the       the first run r12 (top)
               views) to the middle of the north    channel to the bar's height and
               gap at 521.76 um, 89.76 um east of   then runs along the bar to the
               the die's centre. The H-tree reads   root, and the core tap stands at
               the pins, so its bars (894 um) and   the channel's x in the gap between
               arms stay equal, but its root moves  the buffers. The partition is
               to x 1885.80 um while the trunk      unchanged.
               starts in the middle channel
               (1781.04 to 1811.04 um) at 1788.48
               um. This fails. The trunk's buffers
               land at (1820.92, 358.51) and
               (1853.36, 708.45), 9.88 and 42.32 um
               inside ``u_part2``. The root at y
               1058.40 um and the core tap above it
               lie 29.64 um inside the east report
               buffer's span, 13.52 and 9.74 um
               below its pin edge.
FP-4  low      The hold rows in the memories' pin   None needed, since the keep-outs   ``make check`` (keep-outs)
               channels and beside the converter    are whole rows high and block the
               pins are too few, or off the rows.   rows they overlap.
               This holds. The waveform memory's 38
               driven inputs need 1,241 um2 of
               delay cells against 1,575 um2 in one
               row, the walk memory's 28 need 914
               um2 against 1,790 um2 in two rows,
               and the converter pins need 784 um2
               against 1,960 um2 in one row. The
               memories' edge at 833.78 um lies
               2.18 um above the last whole row, so
               the keep-outs start off the row
               grid, but the first run's detailed
               placement left all three free of
               cells.
FP-5  medium   The Metal5 straps over a memory miss The straps' offset is 7 um, which  sign-off run r12 (IR drop limit
               its Metal4 supply pins. Over each    puts VDD straps at 17 and 37 um    1.5%)
               memory the VSS straps lay 9.10 to    above the edge, both on the lower
               109.10 um above its edge and the VDD VDD! pins. The partition's first
               straps 19.10 to 99.10 um, on the 20  run was restarted from its grid.
               um pitch. This failed for the
               periphery supply. The VDD! pins
               reach 38.83 um, so only the strap at
               19.10 um fed them, and the one at
               39.10 um missed them by 0.28 um and
               tied only to TopMetal1. VDDARRAY!
               took three straps and VSS! six.
               Both supply nets passed
               check_power_grid.
FP-6  low      The north gap, the rows cut around   None needed, since no overflow was global route of the first run
               the memories and the memories' inner reported.                          r12
               corners congest the first global
               route. This holds. The gap has no
               routing blockage and its 32 rows run
               from 426.72 to 617.28 um, 2.40 um
               clear of the memories. The memories'
               pins reach within 3.42 um of the
               inner corners. The first run's
               detailed placement put 606 cells in
               the gap, and its global route log,
               read while the run went on, shows no
               overflow on Metal2 to Metal5.
FP-7  low      The ring pins on the west and east   None needed.                       ``make check`` (pin sides)
               edges reach the memories' pin
               channels. This holds. The highest
               west pin lies at 804.30 um and the
               highest east pin at 795.06 um, 29.48
               and 38.72 um below the memories.
FP-8  medium   The top's 92 west pins beside the    None now. If the top's global      global route of the first run
               strip (ring, ring clock and reset,   route overflows there, the scan    r12 (top)
               test controls and 56 scan ports)     ports move to the strip's west end
               crowd the lower strip. This holds on above the report paths.
               pitch. They share 207.90 um at 2.26
               um, against 362.88 um at 3.94 um
               before, and the strip beside the
               first partition overflowed in an
               earlier top route.
===== ======== ==================================== ================================== ===============================
