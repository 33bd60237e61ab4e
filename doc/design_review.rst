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
               words with echo reports of other   channel. Waveform words pass the  eight channels with eight
               partitions, and a waveform word    merge only after all four end     echoes and a readback; every
               has no room for a type, so the     words. A waveform word holds two  echo parses and the last 128
               host cannot parse the shot.        pairs with two flags each and     words equal the captured
                                                  its index.                        window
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
DR-6  medium   Every clean return also counts as  The interval is judged on the     bench run ``counters``: a clean
               rejected, and a short hold-off     freeze flag delayed by the        return gives +1 detection and
               splits one return.                 detection latency. The hold-off   +0 rejected, a foreign code +0
                                                  acts as at least eight pairs.     and +1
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
