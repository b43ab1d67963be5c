Sign-off report excerpts
========================

These lines come from the sign-off command's own output on commit 7bc41f3,
run from a clean checkout by ``.ci/run``. The lock check reads N/A there
because that checkout had no lock folder beside it. A whole run has not been
made, because the layout does not route yet.

Function checks (``make test``)::

    PASS  design       14 of 14 items passed, 7 s
    PASS  bench        14 of 14 items passed, 98 s
    PASS  mutants      2 of 2 items passed, 357 s
    figures: bench_load_latency_bank0=5 bench_load_latency_bank1=5
      bench_load_latency_bank2=5 bench_load_latency_bank3=5 bench_store_gbps=70.52
      bench_load_gbps=71.11 bench_snoop_gbps=71.11 bench_drain_gbps=71.11
    SIGNOFF PARTIAL vsb (not signed off): 3 passed

Early run on the placed design (``make ci-flow``)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    2 of 2 items passed, 32 s
    PASS  exceptions   3 of 3 items passed, 474 s
    PASS  constrained  19 of 19 items passed, 475 s
    PASS  sdc          21 of 21 items passed, 479 s
    figures: timed_endpoints=95534 exceptions=18 excepted_endpoints=188 max_delays_ns=0.9
    SIGNOFF PARTIAL vsb (not signed off): 5 passed

Coverage, run on its own (``--only coverage``) on the final bench; the figures
are lines_percent and branches_percent of its report::

    PASS  coverage     3 of 3 items passed, 268 s
    lines_percent 99.198, branches_percent 97.229
