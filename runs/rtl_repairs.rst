Repairs of the chunk count, the commit flits, the store waits and the drain claim
================================================================================

Four faults of the RTL of commit 065e086 were mended in commits 9aedc8f and
6940249, and each has a directed case in the bench (commit ce2d8fc). Each
case was run on the RTL before its repair and failed with the lines below,
and all twelve runs pass on the repaired RTL (``make -f tb/bench.mk`` on
commit 246965a).

Faults and cases
----------------

Chunk count at a core reset
  The count advanced only on a commit transfer or an abort, so the first
  chunk after a reset reused the tag of the chunk before it. It now advances
  in the cycle of the reset report, which carries the advanced tag.
  ``test=reset``, ``reset_count_case`` and the model's check of every reset
  report, before the repair::

    reset abort tag 94, expected 95 (chunk count of running chunk 94 plus one)
    register 52 reads 0000, expected 0040

Flits of a request whose chunk is aborted while it is sent
  The body flits were read from the slot's live signatures, which the abort
  clears and a new chunk may refill before the packet ends. The commit unit
  now keeps a copy (1,024 flip-flops at ``SIG_BITS`` 128, behind a clock gate
  enabled while the packet is live). ``test=recall``,
  ``aborted_request_case``, before the repair::

    commit flit 1 of tag a8 (aborted at 9050): got 000...0 expected 0208...
    commit flit 1 of tag aa (aborted at 9215): got 8010000804... expected 0000802000...

  The model compared no flit of an aborted chunk's request before, and the
  four random runs also failed on that check with the old RTL (1, 6, 3 and
  1 errors), all of them zero flits sent after an abort.

A store held by a load stream
  A store that hit its write signature asked for its bank's tag port again in
  every cycle, and a load stream on other sets of the bank held it without
  bound (307 cycles in the case below). A store now counts the cycles in
  which its tag read, or at the compare station its line or byte-valid read,
  is refused, and on the 16th it is dropped and its chunk is aborted with
  cause ``timeout``. ``test=pipeline``, ``store_timeout_case`` (eight
  variants: true or false hit, one or both ways valid, full or partial
  mask), before the repair::

    store presented at 18091 behind a load stream on bank 2 (false write-signature
    hit, one way valid, full mask): no timeout abort by 18115, st_ready 0

  After the repair the abort is reported 20 cycles after the store. A store
  that misses its write signature under the same stream is taken without an
  abort (``store_miss_case``, passes before and after).

A drain without a credit
  The drain claimed its way's ports whether or not it held a credit, so with
  the credits out it held the write buffer back in every cycle, and a claim
  that issued nothing left its line out of the next search. The claim now
  needs a registered credit flag from the commit unit, and only an issued
  line is left out. ``test=corners``, ``credit_claim_case`` and
  ``credit_phase_case``, before the repair::

    drain without a credit held the store port: 7 of 24 stores to new lines of its
    bank taken in 24 cycles, st_ready low in 17
    chunk 4, one line left in one bank: 1 of 1 credit pulses did not put one line
    on the drain port in P + 3 (pulse cycle:delay) 19604:P+4

Waits left unbounded
--------------------

Two more waits of a store have the same cause and were not bounded. A store
at the compare station that needs write-buffer room waits while a load
stream keeps the bank's buffered writes from retiring, and a store that
needs a way that the older chunk holds waits for the drain, which the same
stream holds back. A trial that bounded the room wait by the same time-out
failed the existing ``test=corners`` case that expects a line snoop to abort
such a store with cause ``snoop``, and an abort of the running chunk does
not free room that the older chunk's entries hold. The specification
(Macro ports and priority) states both waits as unbounded under a one-bank
load stream.

Cost
----

Synthesis of the repaired RTL gives 107,211 cells and 21,305 registers,
against 103,448 cells and 20,268 registers for the RTL of commit 065e086.
