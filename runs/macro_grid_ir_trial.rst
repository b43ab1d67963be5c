More supply straps on the small macros, tried at full size
=========================================================

The whole sign-off run on the layout of commit 4ac96ab found a static IR
drop of 8.65% on VDD and 14.9% on VSS, against 2.5%, at the tag macros. Each
tag macro (``fakeram7_64x28``, 14.63 x 6.0 um) draws 3.1 mW by its Liberty
at the workload's activity, as much as a line macro, but the grid reached it
by two M5 straps and their single-cut stacks to M8. In the sign-off run's
current file the two stacks of ``u_bank3.u_way1.u_tag`` carry 2.5 mA each.

The flow's own check (``make ir_drop``) had taken the macros at 2.0, 0.4 and
0.6 mW and read 2.3%. With the Liberty figures rounded up (3.2, 3.2 and
6.2 mW) it reads 8.20% and 14.09% on the same placed design, close to
sign-off, so the trials below use those figures. Macros dominate the drop:
the floorplan alone, without the cells' power, gives the same figures.

Trials
------

Each trial changed the macro grid's M5 straps, ran the floorplan and the
flow's check on it (about a minute each).

=====================================  ==========  ==========
M5 straps per macro (line, tag, valid)  VDD drop    VSS drop
=====================================  ==========  ==========
2, 2, 2 at 1.0 um (the layout's)       8.20%       14.09%
8, 8, 8 at 1.0 um                      2.47%       3.81%
8, 8, 8 at 0.5 um                      3.51%       4.74%
2, 14, 14 at 1.0 um (as many as fit)   1.89%       1.88%
6, 14, 14 at 1.0 um                    1.08%       1.62%
14, 14, 14 at 1.0 um                   1.08%       1.62%
=====================================  ==========  ==========

More stacks help most, and so does spreading them over the macro: the same
eight straps did worse at 0.5 um than at 1.0 um. The last setting that gained
anything is 6, 14 and 14, with each macro taking no more straps than its width
holds (seven on the 8.36 um valid macro).

Full flow with 6, 14 and 14
---------------------------

The flow ran from synthesis to the final database with that grid, eight
threads, on the RTL of 4ac96ab.

======================================  ==================  ==================
Figure                                  Two straps          6, 14, 14 straps
                                        (4ac96ab)           (trial)
======================================  ==================  ==================
Worst slack after the tree (ps)         -76.4               -68.8
Hold cells after the tree               8,521               6,933
Die area over what routing can fill     40%                 43%
Worst slack after repair on the routes  -199.5              -196.0
Violations after the first DR pass      909,208             976,610
Violations after six DR iterations      214,776             250,643
Routed worst setup slack, SS (ps)       -215.4              -265.6
Routed TNS, SS (ns)                     -84.0               -81.5
Routed worst hold slack (ps)            -6.08               -5.36
Static IR drop, flow's check, routed    8.20%, 14.09%       1.43%, 2.07%
======================================  ==================  ==================

The grid passes the drop limit in the flow's check with the routed cells'
power, with little margin on VSS. The route was no better: the global route
found a little more of the die over what the detailed router can fill, and
the detailed route ended with 17% more violations, spread over every layer
in the band rather than on M5 to M7 over the macros. With the detailed
route this far from converging, one run cannot tell the grid's share of that
from the run-to-run spread of the band.

Decision
--------

The grid change is kept out of the signed-off layout of this pass. It was
committed in 403b267 and taken back in 1f273ce, so that it can be taken again
with the routing work that the band needs. The macros' power in the flow's
check went back with it, so ``make ir_drop`` again underestimates the
macros' drop. The trial was not run through sign-off, and its figures are
the flow's own.
