Port buffers, placer adjustments, repair price and macro grids
==============================================================

Each trial below changed one or two settings of the flow with the calibrated
layer adjustments (record Global route calibrated on the detailed router),
and was taken from placement through six iterations of detailed routing at
seven threads, on the RTL of commit 348ea5d. The reference is the flow with
the calibrated adjustments alone.

=====================================  ===========  ==========  ==========  =========  ===========
Run                                    First pass   After six   WNS at SS   TNS (ns)   Hold (ps)
                                                    iterations  (ps)
=====================================  ===========  ==========  ==========  =========  ===========
Calibrated adjustments alone           766,744      78,580      -326.9      -166.3     -16.06
Ports buffered, placer adjusted        769,683      76,470      -357.4      -197.4     -8.87
Same, setup repair at default price    777,858      74,231      -364.1      -319.6     -3.99
Same as second, macro straps spread    833,558      103,159     not run     not run    not run
Same as second, 14 single-cut straps   929,830      stopped     not run     not run    not run
=====================================  ===========  ==========  ==========  =========  ===========

Port buffers
------------

73 of the 2,612 ports met logic with no buffer between (sign-off's
electrical check on commit 4ac96ab), since the flow buffered no port. The
placement stage now puts a buffer on every input and output after the timing
placement (``buffer_ports``), ahead of repair. It added 131 um2 at the edges,
where the router leaves few violations, and the route did not get worse.

Placer adjustments
------------------

The timing placement is routability-driven, and it now reads the calibrated
adjustments before it runs, so that its congestion estimate sees what the
detailed router sees. Its inflation raised the target density to 0.744
(0.770 before), with the top 1% of the routing estimate at 1.475 of the
target. The gain is small: 2,110 fewer violations after six iterations, at
the cost of 31 ps of worst slack on a route that still has shorts. The band
has no room to spread into, since the minimum feasible density is 0.659
against the placement density of 0.68.

Setup repair price
------------------

Setup repair buffers are the largest share of what the netlist gains after
synthesis (see below). At the default price of area instead of the flow's
``-area_per_period 20`` the route had 3% fewer violations, and total negative
slack went from -197 to -320 ns. The flow keeps its price.

Macro grids for the IR drop
---------------------------

The tag macros read 8.65% (VDD) and 14.9% (VSS) of static drop at sign-off,
because each is fed by two M5 straps with single-cut stacks to M8. The flow's
own check (``make ir_drop``) now takes the macros at their Liberty power at
the workload's activity, rounded up (3.2, 3.2 and 6.2 mW), which reads 8.20%
and 14.09% on the present grid, close to sign-off. Grids checked on the
floorplan, about a minute each:

===================================================  ==========  ==========
Small macros' straps (width, pitch, count, cuts)     VDD drop    VSS drop
===================================================  ==========  ==========
0.12 um, 1.0 um, 2, one cut (the flow's)             8.20%       14.09%
0.12 um, 1.0 um, 14, one cut                         1.08%       1.62%
0.312 um, 3.0 um, 5, 3 x 3 (spread over the macro)   1.06%       1.47%
0.312 um, 1.0 um, 4, 3 x 3 (at the back edge)        2.38%       3.15%
0.408 um, 1.0 um, 4, 4 x 4 (at the back edge)        2.16%       2.77%
0.408 um, 1.0 um, 6, 4 x 4 (at the back edge)        1.51%       1.83%
===================================================  ==========  ==========

Both grids that spread straps over the small macros were routed and were
worse by a third or more (103,159 and a first pass of 929,830), because the
tag and byte-valid macros stand at the channel mouths, where the router
fails most. The last row keeps the stacks at the back edge and was not routed
in this pass, so the IR drop stays open.

Layout of the store tag-port RTL
--------------------------------

The RTL change of runs/store_tag_port.rst was taken through the flow twice,
from synthesis to the final database, at seven threads: once with the flow
of the second row above, and once with the back-edge macro grid of the last
row of the grid table (0.408 um straps, six at most, 4 x 4 cuts) and the
Liberty macro power.

=====================================  ====================  ====================
Figure                                 Present macro grid    Back-edge macro grid
=====================================  ====================  ====================
Worst setup slack after the tree (ps)  -85.3                 -61.5
Hold buffers at global route           41,617                681
Worst setup slack at global route      -600.0                -525.5
Detailed route, first pass             1,561,302             988,621
Detailed route, at its end             911,590               118,247
Worst setup slack at SS (ps)           -1,207.3              -521.7
Worst hold slack (ps)                  -36.01                -40.16
Design area (um2)                      49,099                48,595
=====================================  ====================  ====================

The first run broke down in the route stage. Its setup repair on the global
routes left the worst path at -870 ps (a bank 3 load-stage register into a
tag macro's address), and hold repair then found 4,604 ends at up to
-239 ps (the snoop queue's flit registers, fed from ports) and put in 41,617
buffers in four passes (4.4% of area in the last alone). The detailed route
then ended after two iterations. This is a weakness of the flow: nothing
bounds the hold repair after global routing, and one netlist can set it off
where another does not. The second run routed as the others did, but worse
than the old RTL's route (118,247 against 76,470 violations), with 1,125 um2
more cells.

The flow now uses the back-edge macro grid, which brings the tag macros'
drop within the limit by the flow's check and did not set off the repair.

Clock-gate enables and the return bus
-------------------------------------

After the tree, on the store RTL with the back-edge grid, the worst setup end
is an active-seed clock gate's enable from the port ``ld_valid`` (-60.5 ps),
and the store stations' gate enables are within 80 ps, as on every earlier
tree. The calibrated global route adds 450 to 500 ps to them (the route
stage's repair starts from -594 ps at ``u_store.u_sb_gate``), and after
detailed routing the worst ends are the drain search into
``u_bank0.cand_way_set`` (-521.7 ps), then those enables. Both classes are
set by the detours in the band, not by the gates' placement or their copies,
so no change was made to the gates or the RTL for them in this pass. The same
holds for the return bus: bank 3 into ``u_load.e4_ret_data`` went from
-78.8 ps (sign-off on 4ac96ab) to -387.0 ps on this route.

Longer detailed route
---------------------

The route stops after six iterations. With the calibrated adjustments the
count fell by 20% to 30% an iteration (766,744, 552,628, 356,786, 204,303,
144,400, 115,233, 96,879 and 72,176, then 78,580 once the last repairs were
routed). A second call of four iterations on that routed database went on
from its wires and ended at 72,200 after 110 s (78,257, 74,677, 72,173,
68,180), so the count levels out near 70,000 in the crowded windows and more
iterations do not close the route. A stop on a falling count was not added,
since the global route is not yet clean on the calibrated model.

Where the cells come from
-------------------------

The route of the grid column trial (record Power grid columns on M3, tried),
counted by the names that each step gives its cells (fillers and decaps left
out):

===========================  =======  ==========
Cells                        Count    Area (um2)
===========================  =======  ==========
From synthesis, still there   99,537  15,574
Setup repair buffers          21,867  1,768
Hold buffers                  12,280  998
Logic rebuilt by repair        6,330  712
Slew and load repair           4,349  402
Clock gate copies                349  108
Clock tree buffers               223  57
Taps                           2,791  81
===========================  =======  ==========

Setup repair on the band's long and detoured wires adds most, then hold. Of
the 6,733 hold chains 3,522 start at a register (scan inputs and short
register-to-register paths under the tree's skew) and about 1,200 at input
ports, whose budgets give a minimum input delay of zero from the mean clock
arrival. The first is cut only by a route that does not detour, the second
is the price of the port budgets as specified.

Not checked: none of these routes was run through sign-off, and the timing
figures are those of routes that still have shorts.
