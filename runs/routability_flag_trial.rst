Routability-driven placement asked for by name
==============================================

The router's last global route on the layout of commit 4ac96ab says that
40% of the die asks for more than detailed routing can fill (up to 147% near
(248.5, 139.1) um), and that room for routes in global placement or a lower
density mostly helps. This trial asked whether the flow's placement leaves
that room out.

Run
---

A checkout of commit 7a1678f in which only the timing-driven incremental
pass of ``flow/place.tcl`` also carried ``-routability_driven`` was run
through ``make route`` with eight threads. It was stopped during the clock
tree, once the placement had been read.

Result
------

The placement is the same as without the option. Its log differs from that
of the flow as it stands only in run times: the placer estimates the routes
in both (``top 1% at 1.565 of the target, top 5% 1.443 horizontal, 1.284
vertical``), raises its target density to 0.7697 to inflate the crowded
cells in both, and ends at the same worst slack of +23.29 ps and TNS 0 after
repair. The incremental pass is already routability-driven by default; only
the first pass, whose placement serves the scan stitching and is placed
again, skips it.

The target density cannot be lowered either: after the timing-driven
repairs the cells need at least 0.659 of the free area (``Minimum Feasible
Density``), against the 0.68 given. What is left for the band are fewer
east-west wires through it, or more height than 63% at 2:1 gives
(runs/utilization_50_trial.rst).
