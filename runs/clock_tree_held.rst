Clock tree held through the repairs on global routes
====================================================

The route stage repairs setup and hold on the global routes before the
detailed route. On the layout of commit 5d246af that hold repair put in 14,957
buffers, 10% of the cells, and the worst
hold end before it was a scan input of the snoop queue at -232.5 ps, where
the tree's own report after the clock tree had shown +2.66 ps. An earlier
netlist had set it off to 41,617 buffers.

Cause
-----

The worst end was timed before and after each step of the stage, on the
tree's database of the clean CI run on commit d2b2ad1. After the global
route alone its hold slack was -40.0 ps. After ``repair_design`` it was
-198.1 ps, and the whole change was on the capture clock, at one net of the
tree below the snoop queue's clock gate::

                              cap (fF)  slew (ps)  delay (ps)
  clknet_2_0__f__017641_ before   45.9      51.2      13.9  (wire into clkbuf_leaf_0)
  clknet_2_0__f__017641_ after   106.2     430.0     143.8

The net's six leaf buffers had not moved, but for one that legalization had
shifted by 0.16 um. That was enough to have the net routed again in the
crowded band, where its wire grew from 34.7 to 95.1 fF, and its leaves came
160 ps late. Ending the incremental route before the hold repair left the
detour as it was (-200.8 ps). A limit on the clock nets' length did not
change it either.

Fix
---

The route stage now marks every cell of the built tree FIRM and every clock
net dont_touch before the repairs, and frees the nets again before the
detailed route. In the trial on the same database the hold slack of that end
stayed at -42.5 ps through ``repair_design`` and the setup repair, and the
net kept 33.5 fF.

The whole route stage, from the same tree's database at eight threads:

=====================================  ============  ============  ============
Figure                                 Tree free     Tree held     Tree held,
                                                                   no Vt swaps
=====================================  ============  ============  ============
Hold buffers in the route stage        14,957        2,033         1,243
Detailed route, first pass             988,621       913,447       913,229
Detailed route, at the router's stop   56,535        90,921        65,242
Worst setup slack at SS (ps)           -528.00       -394.96       -437.34
Total negative slack (ns)              -490.9        -362.4        -503.3
Worst hold slack (ps)                  -40.72        -12.88        -19.30
SLVT share of the cells                23.0%         33.5%         19.2%
Design area (um2)                      48,595        47,517        47,513
Route stage time                       1,197 s       883 s         792 s
=====================================  ============  ============  ============

With the tree held, the setup repair on the global routes is no longer taken
back at its end, as it was with the tree free, and it kept its threshold
swaps: the SLVT share rose from 18.4% after the tree to 33.5%, past the
specification's 28%. The route stage's setup repair now swaps no threshold
voltages (third column), and CI checks the SLVT share of the final layout.

The held tree saves about 1,080 um2 of hold buffers in the band and 91 ps of
worst setup slack, and the drain search is no longer the worst end: the store
stations' clock-gate enables are (-437.3 ps at a copy of
``u_store.g_sa_data[2].u_gate``). The detailed route's first pass fell by 8%,
and the count where the router rested went from 56,535 to 65,242, with
90,921 in the run between. Those counts move by tens of thousands between
layouts this close, and every one of the three routes stays far from
closing. The flow takes the third column.

Not checked: neither route was run through sign-off.
