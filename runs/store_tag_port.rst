Store tag write moved beside the lookup
=======================================

The whole sign-off run on commit 4ac96ab measured 70.52 GB/s of stores in the
workload run against the 71.0 GB/s goal. The steady window of that run starts
right after an abort, so its first pass of 64 stores allocates new lines on
bank 0 and leaves a tag write for each in the bank's write buffer. The second
pass hits the write signature, and each store reads the tag port in E3
(``tag_grant`` in ``vsb_bank``), which a buffered tag write (``retire_tag``)
also needs. A store held the buffered tag writes back only in its first
cycle at the signature station (``sa_want_tags`` in ``retire_able``). The
compare station waited for buffer room, the buffer waited for the tag port,
and the store then lost the port to two tag writes in a row. Five store
cycles were lost in the window, and a store stream at full load never makes
them up. The same conflict held the F5 case of ``test=pipeline`` (stores to
new lines on bank 0, loads on bank 1, snoops on bank 2) to 31.80 GB/s.

The fix gives the tag write its own place in the store's E3 cycle. A store
reads only the ways that are valid in its set, and in the same cycle writes
its tag into the first free way, which is the way it allocates if the line is
not held. No lookup reads a free way, and a way whose tag is left there by a
store that did not take it stays invalid. The store passes the write on to
the compare and merge stations (``sa_tag_done``, ``sb_tag_done``,
``sc_tag_done``), and the buffer entry keeps a tag write only when the
allocated way differs or the write did not get the port. The drain's claim
on a bank also gives way to a store that reads tags there (``sa_tag_need``),
and takes the ports first only in the cycle after the drain issued no line
because of it (``drain_missed``).

Results
-------

The bench figures come from ``signoff run signoff/vsb.toml --only
lock,design,bench`` on commit 225f79b and on commit de966c3, whose RTL
differs only by the change. The rates come from the bench's pipeline run on
the same RTL, and the cells from ``make synth``.

==========================  ====================  ====================
Figure                      RTL of 225f79b        RTL of de966c3
==========================  ====================  ====================
``store_gbps``              70.52                 71.11
``load_gbps``               71.11                 71.11
``snoop_gbps``              71.11                 71.11
``drain_gbps``              71.11                 67.93
Load latency, banks 0 to 3  5, 5, 5, 5            5, 5, 5, 5
``f1_store_gbps``           70.83                 70.83
``f5_store_gbps``           31.80                 70.56
Cells after synthesis       104,751               103,448
Worst slack, synthesis      -363.2 ps             -315.7 ps
==========================  ====================  ====================

Lock, design and bench pass on both commits::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 13 s
    PASS  bench        16 of 16 items passed, 81 s

The worst synthesis paths are the drain search into ``cand_way_set`` on both
commits, which the change does not touch. ``f1_store_gbps`` is the same
figure for another reason on each commit. On 225f79b a line snoop waited 16
cycles for a tag port, aborted the running chunk with cause ``timeout``, and
the restarted chunk's stores all missed the write signature. On de966c3 no
snoop times out, the stores hit the signature, and they read the tags ahead
of the drain.

The drain figure is lower because the commit now comes 3 cycles earlier, and
the first lines of the drain, all on bank 0, meet loads on bank 0 (tag and
line reads) and one snoop that the drain had held back. The workload run
with ``+seed=1`` to ``+seed=10`` gives ``drain_gbps`` of 71.11 in two runs
and 67.8 on average on both commits, so the drain rate of this workload
depends on where the loads fall and not on the change. It stands as an open
goal in ``signoff/pending``.

The mutation check on commit de966c3 caught 27 of 30 mutants and 20 of 20
control mutants, and passed. A new survivor (28) held bit 4 of the second
buffer entry's tag at 0 when a store merges into that entry. The merge case
of ``test=corners`` no longer reached it, because its stores now write their
tags in E3 and the entry holds no tag write. A case was added to
``test=corners``: on every bank and for every tag bit, two new lines of one
set already in the write signature are stored in consecutive cycles, so that
the second one's tag write waits in the second buffer entry, and a third
store merges into it. The case fails on that mutant. With it the check caught
28 of 30 and 20 of 20, the same two survivors as before (18 and 30, whose
reasons are in ``tb/README.rst``), and lock, design and bench still pass.
The unit tests were not run, because no leaf module that they test changed. The layout was not run
again, so every layout figure in the README comes from the RTL before this
change.
