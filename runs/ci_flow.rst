First run of the CI target
==========================

``make ci-flow`` ran from an empty build folder on the committed RTL
(``SIG_BITS`` 128), with the flow pinned to six cores. It builds the flow
through routing, then runs the floorplan check, the early sign-off on the
placed DEF and the check of the routed results against the pending list,
and fails if any of them failed.

========================================  ==========  ==============================
Step                                      Time (s)    Result
========================================  ==========  ==============================
Synthesis                                 21          101,896 cells
Floorplan                                 6           371.25 x 185.76 um
Placement                                 122         -348 ps, 62.7% of the free area
Clock tree and repair                     278         -343 ps, hold +2.4 ps
Routing                                   98          stopped at global routing
Floorplan check                           about 30    15 of 15 passed
Early sign-off                            about 520   SIGNOFF PARTIAL, 5 checks passed
Routed results                            0           failed, no routed figures
Whole target                              1,046       failed
========================================  ==========  ==============================

Global routing behind the clock tree overflowed by 7,482 tracks, against
3,965 at placement, since the tree and the 4,077 hold cells add wires in the
band. The routing stage stops there on purpose, because detailed routing
would not close that overflow::

  [WARNING GRT-9012] 49% of the die asks for more than detailed routing can fill, up to 200% near (119.7, 68.4) um.
  [ERROR GRT-0116] Global routing finished with congestion.

The check of the routed results then found none of its figures and failed,
as a check that can't run must. Detailed routing, fill, the final database,
the GDS and the hand-off views were therefore not run on this layout. Their
scripts were run once on the clock-tree database in place of a routed one,
with extraction allowed to pass the open nets, to check their commands; no
figure of that run means anything.

The target took 17 minutes without detailed routing. The early sign-off is
half of that, so detailed routing has about 12 minutes left within the
30 minutes that CI aims at.
