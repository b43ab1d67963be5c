Flop enables for the store stations, judged again on a converged route
======================================================================

The first trial of flop enables (runs/station_enables_tried.rst) was judged
on a detailed route that did not converge. With the byte-valid macros in
their channels the route closes (commit b58bca5, 0 router violations), so
the same change was made again on the RTL of commit f15ee00 (commit
1d16693, kept off the main line): the three store
stations (control and 512 data bits each) and the active seeds load through
their flops' enables, and their clock gates (27 for the stations, one for
each 64 seed bits) are gone. The
rest of the design, floorplan and settings are those of b58bca5.

Runs
----

* Clock gates: the flow of the release-candidate run of commit f15ee00, in a
  clean checkout, at six threads (``make signoff THREADS=6``).
* Flop enables: the same flow on the changed RTL, at eight threads
  (``make final THREADS=8``). The flow's results do not depend on the thread
  count (runs/valid_macros_in_channels.rst).

The function checks (``make test``: lock, design, bench, coverage and
mutants) passed on the changed RTL, with the bench figures of the gated RTL
(drain 67.93 GB/s, every other port 71.11 GB/s, five cycles on every bank).

Results
-------

======================================  ==================  ==================
Figure                                  Clock gates         Flop enables
======================================  ==================  ==================
Synthesized cell instances              103,416             106,866
Synthesized area (um2)                  41,115              41,464
Worst slack at synthesis (ps)           -315.7              -553.6
Worst slack at placement (ps)           +8.7                -60.0
Worst slack after the tree (ps)         -121.3              -72.1
Hold cells added after the tree         5,585               3,916
Worst slack on global routes (ps)       -509.9              -437.8
Router violations at its stop           0                   0
Routed worst setup slack, SS (ps)       -202.6              -290.6
Routed TNS, SS (ns)                     -45.5               -554.0
Routed worst hold slack (ps)            -1.00               +3.56
Routed area (um2)                       47,656              48,133
======================================  ==================  ==================

As in the first trial, the flop enables lead after the tree (the worst end
there was the active-seed copy from ``ld_valid``, -72.1 ps, where the gated
design's was a station gate's enable from bank 3's tag macro, -121.3 ps), and
lose on the routed wires. Each station's enable now reaches 512 data flops
through an enable multiplexer each, and its buffer tree spans the store
unit's area of the band: the routed worst path runs from
``u_store.sc_commit`` through the station's leave decision to
``u_store.sa_data[262]`` (-291.9 ps), and the failing ends number in the
thousands (TNS -554 ns against -45.5 ns). The gate's early clock costs the
gated design about 168 ps on a few dozen ends; the enable tree costs this one
more, on every data bit of the stations.

Decision
--------

The gated stations stay. The routed misses of the gated design are its
gates' enables, whose clock the tree puts ahead of the registers that launch
them; the enable logic itself (bank 3's tag compare, the station's leave
decision) is what the next attempt must shorten, by computing the stations'
moves one cycle earlier in the RTL. That is not done.

Not checked: the flop-enable version was not run through the rest of
sign-off or the target scripts; the routed figures above are the
flow's own, from the final stage's timing on the extracted wires.
