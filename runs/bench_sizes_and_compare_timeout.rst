Bench at every signature size, and the compare station's time-out
==================================================================

Three gaps of the bench were closed in one change of ``tb/`` only. The RTL
is that of commit d61e459 throughout.

Recall run at SIG_BITS 256 and 512
----------------------------------

``test=recall`` failed at 256 and 512 because its case for a stale result
held every commit credit but those of one request, counted for the 5 flits
of a request at 128. A request has 9 flits at 256 and 17 at 512, so it
stayed in its sending state::

    FAIL  test=recall   (build/bench_sig256/logs/test=recall.log)
    ERROR cycle 13156: bench: older chunk never reached state 3 (now 2)

At 512 two more cases missed their purpose without failing: the credit
stall never stopped after flits 9 to 16, and the reset case stopped inside
the write signature. The cases now hold the credits by the request's own
flit count, and the credit stall fails if the request stops after any other
flit. ``SIG_BITS=`` in ``tb/bench.mk`` builds the bench on a copy of the
package with that value. A first run of all twelve runs at 256 also failed
``test=pipeline``, whose store time-out case searched for a false hit of the
write signature and found none; the case now builds the false hit from the
lines it stores.

Compare station's time-out
--------------------------

``test=pipeline`` gains three partial stores behind a load of their own line
in every cycle (own line in way 0, in way 1, and a copy of the older chunk's
line). Each reads its tags beside a load of its set, is then refused its line
read, and must abort its chunk with cause ``timeout``. The model now requires
this abort in cycle *t* + 20 or *t* + 21 after the store, and in *t* + 20
behind loads of other sets, where it only allowed it before. On the RTL each
case reports::

    timeout abort 21 cycles after the store at the compare station

The check was run on two scratch copies of the RTL with the compare
station's expiry changed in ``vsb_store_unit.sv`` (``RTL=`` and
``BENCH_DIR=`` of ``tb/bench.mk``, ``RUN=test=pipeline``):

=============================  ===========================================================================
Fault                          Result
=============================  ===========================================================================
expiry held at 0               ``no abort for store behind a load stream taken at 21528``, 6 errors, FAIL
limit lowered by 5             ``timeout abort 17 cycles after the store ... expected 20 or 21``, 3 errors,
                               FAIL
expiry held at 0, old bench    ``test=pipeline``, ``test=corners`` and ``test=abort`` PASS
=============================  ===========================================================================

The bench's own checks pass on the lowered limit, so only the model finds it.

Stale requests in an abort's cycle
----------------------------------

The model let a request with the block's epoch, presented in the cycle in
which an abort is decided, count as a stale request or not. The Interface
specification (Collisions) says that it does not count, and the model now
holds the counter at 0x66 to that. Such requests occur in 11 of the 12 runs
(from 6 in ``test=abort`` to 60 in a random run), and every run passes.

Side effect on the F5 rate
--------------------------

With the new cases ahead of it, the F5 case measured 36.12 GB/s: the last
of its stores to bank 1 waited 122 cycles for write-buffer room behind the
bank's load stream, a wait that the specification leaves unbounded (Macro
ports and priority). The case now lets bank 1's write buffer empty before
its load stream starts, and measures 70.56 GB/s as before.

Runs
----

``make -f tb/bench.mk run BENCH_CPUS=12-14`` with ``SIG_BITS`` unset, 256
and 512: 12 of 12 runs pass at each size, and the figures at 128 are those
of the earlier records (``drain_gbps`` 67.93, ``f5_store_gbps`` 70.56,
``false_hit_store_gbps`` 71.11). The four-state run and the sign-off
command's function checks were not run in this step.
