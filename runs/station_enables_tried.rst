Flop enables for the store stations and the active seeds, tried and taken back
=============================================================================

On the routed design of commit f34a019 the clock-gate enables of the store
stations' data and of the active seeds missed by up to -189 ps at SS. An ICG
wants its enable 111.7 ps before its own clock, and the tree clocks each gate
about 133 ps ahead of the registers that launch its enable. Commit b82a0e3
loaded those registers through their flops' enables instead (an enable
multiplexer on about 2,500 flops) and took the design through the whole flow
again, with the same floorplan, settings and eight threads.

The first global route then left 5 gcell edges over (19 tracks), which the
route stage had stopped on. It now leaves up to 50 edges to the detailed
router, as the incremental route after repair already does (commit 0944594).

Results
-------

======================================  ==================  ==================
Figure                                  Clock gates         Flop enables
                                        (f34a019)           (b82a0e3)
======================================  ==================  ==================
Synthesized cells                       104,751             106,556
Worst slack at synthesis (ps)           -363.2              -209.6
Worst slack at placement (ps)           +23.3               -13.3
Worst slack after the tree (ps)         -76.4               -42.6
TNS after the tree (ns)                 -4.68               -21.70
Hold cells after the tree               8,521               7,479
Hold cells at macro inputs              321                 695
First global route, edges over          0                   5
Worst slack after repair on the routes  -199.5              -162.2
Edges over after the incremental route  11                  161
Violations after the first DR pass      909,208             1,015,447
Violations after six DR iterations      214,776             267,829
Routed worst setup slack, SS (ps)       -215.4              -298.9
Routed TNS, SS (ns)                     -84.0               -524.5
Routed worst hold slack (ps)            -6.08               -5.96
======================================  ==================  ==================

The flop enables did what they were meant to do up to the global routes.
After the tree the worst end was an active-seed flop (-42.6 ps) in place of
a gate's enable, and the repaired global routes were 37 ps better. The enables now fan out to about 500 flops
each, and the seed copy to 952, so the enable trees and multiplexers added
1,800 cells to the band. The incremental route after repair then overflowed
on 161 edges, the detailed route started from 1,015,447 violations, and after
six iterations its detours cost more than the gates had. The routed worst
ends were the stations' own registers (``u_store.sa_hit_q`` -298.9 ps,
``u_store.sig_index[*]`` -255 ps) and the active seeds.

Decision
--------

The gated RTL routes better on every routed figure, so commit 4ac96ab takes
the change back, and the RTL of 6910e68 stands. The routed misses of both
versions come from the band's congestion rather than from one group of
paths, which is a matter for the floorplan and the route, not the RTL.

Not checked: the flop-enable version was not run through sign-off or the
target scripts, and the routed figures above are the flow's own, from the
final stage's timing on the extracted wires.
