r04 Mutant draw of the bench
============================

The sign-off's mutant draw (``signoff run signoff/mer_top.toml --only
lock,design,bench,mutants``) first caught 25 of 30 mutants over all
modules, under the bar of 85%, and 19 of 20 in control logic. Each survivor
showed a behaviour that the bench did not observe, and each got a check
written from the specification:

=========================================== =========================================== ==============
survivor                                    check added                                 caught by
=========================================== =========================================== ==============
walk pointer bit 6 read as 0                the pointer register read after 191 more    ``ring``
                                            high-byte accesses, at 0xC5
carry term of a CFAR running sum            a channel without noise, whose noise        ``backpressure``
                                            estimate falls to zero between returns, so
                                            the running sums cross zero many times
reset bypass inverted in the core domain's  a core reset released 1 to 30 ns after the  ``reset_core``
copy of the ring reset                      ring edge that accepts a top-node access,
                                            which must be answered with the error bit
=========================================== =========================================== ==============

================================ ========== =========
figure                           before     after
================================ ========== =========
caught over all modules          25 of 30   28 of 30
caught in control logic          19 of 20   19 of 20
bench time, twelve runs          12.8 s     16.4 s
================================ ========== =========

Three survivors remain, two of them in the draw's figures. By reading the
RTL they change no output, but this was not proved:

* ``mer_edge`` trailing span bit 10 forced on: it matters only when the
  extra falling crossing lies at least 17 samples after the leading edge,
  where the width is limited to 255 in any case.
* the first stage of the core side's request synchronizer not reset: the
  ring side's request is cleared by either reset at the moment the core
  enters reset, so the stage samples 0 within the shortest core reset.
* a ring node's frame register not held during a handshake: it reloads the
  same byte from the previous node's output, since only one frame is in the
  ring.
