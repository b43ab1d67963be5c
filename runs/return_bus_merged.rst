One return bus through the banks
================================

The global route after the clock tree of the last run (108,258 cells)
overflowed by 6,961 tracks, all of them on the horizontal layers (M2 2,471,
M4 2,921, M6 1,465). The router also reported a cut that no setting could
pass::

    [WARNING GRT-1285] 5115 nets must cross the edge of the area from (0.0, 0.0)
    to (121.4, 185.8) um, but at these settings the router counts 4741 tracks
    across it, so the route can't finish.

Cause
-----

The cut at x = 121.4 um lies in bank 1's column. Every column edge west of
bank 3 was crossed by two 512-bit return buses, one for each way, which the
load unit ORed only at the west end. A load hits in at most one way, so the
two buses never carry data in the same cycle.

Fix
---

Each bank now ORs the line of its hit way (or of the write buffer that
forwards it) into a single 512-bit bus, and the load unit takes that bus as
it is. The function is unchanged, which the bench (all ten runs, latency 5
on every bank) and the equivalence job confirm, and 512 nets leave every
column edge west of bank 3. The specification's floorplan section now
describes one bus.

====================================  ===================  ===================
Figure                                Two buses            One bus
====================================  ===================  ===================
Cells after synthesis                 108,258              104,920
Worst slack at placement (ps)         +36.8                +24.0
Global route after placement          not judged           no overflow
Routing demand after placement        not judged           4.93 million
Global route after the clock tree     6,961 tracks over    no overflow
Routing demand after the clock tree   5.98 million         5.21 million
====================================  ===================  ===================

What came next
--------------

With the band routable, the route stage went on to repair timing on the
global routes. The estimate from the routes read -517 ps against -49 ps at
the placement estimate after the clock tree, because the long store-data
and control wires take detours through the crowded band. The repair reached
-251 ps with 11,447 new buffers and 2,665 hold cells, and its incremental
route then overflowed on 311 gcell edges (GRT-0232), so detailed routing
was not started. The next runs cut the hold cells (scan chains reordered
along the tree) and the clock-gate penalty on the store stations' enables
(runs/clock_gates_split.rst).
